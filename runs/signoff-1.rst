signoff-1
=========

The first whole sign-off run, on the layout of ``route-4`` (commit
``92a594d``, RTL before the register copies for broadcast fanout), with four
jobs. It was stopped after about 95 minutes, with the DRC deck at 57 of its
101 windows and the gate-level simulation and mutants not finished, so it gave
no verdict. Its report folder did not survive, and the figures below are the
ones taken from it while it ran.

Results
-------

=========================  ======  =============================================
check                      result  figure or cause
=========================  ======  =============================================
lock, size, placement      pass
design, bench, coverage    pass    99.9% of lines
equiv, lvs                 pass
grid, routing, macros      pass
electrical, parasitics     pass
slack, corners             pass    36 of 36 items, ``func`` and ``shift`` at SS, TT and FF
power                      pass    103 mW at TT, about 7.9 mW in each macro
sdc, clocks, constrained   pass
exceptions                 pass
structure                  fail    ``syn_data[125:120]`` unread
crossings                  fail    the reset's entry was also read in shift mode
ir                         fail    4.76% on VDD and VSS at ``u_handoff.u_z_ring.u_macro``
rtl                        fail    the partial-sum registers could not be paired with the RTL
drc                        --      stopped at window 57 of 101, with markers of several classes
gatesim, mutants           --      not finished
frozen, rebuilt, antenna   N/A
=========================  ======  =============================================

Fixes
-----

* No syndrome packet type uses ``syn_data[125:120]``, and the interface note
  gives them as ignored, so they are listed as unread inputs in the sign-off
  configuration.
* The reset's crossing entry applies to the ``func`` mode alone. The shift mode
  only shifts the chains and bypasses no reset.
* The register check cannot pair the generate-block registers ``stored`` of
  the partial-sum buffer with their RTL names. They are listed as retimed, and
  the equivalence check proves them.
* The power grid's strap density was doubled on M5 to M9, and the sources were
  set to one point a bump (``route-5``).

``signoff-2`` is the whole run on the frozen RTL.
