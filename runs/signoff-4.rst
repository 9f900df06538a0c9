signoff-4
=========

The whole sign-off run on the layout of ``route-8``, made by ``make signoff``
from a clean checkout of commit ``f775fe4`` with an empty build folder: the
flow from synthesis to GDS on 8 threads, the sign-off in the modes ``func``
and ``shift`` at SS, TT and FF with four jobs, then our own checks. The
machine had no other whole run. It took 78 minutes and ended::

    SIGNOFF FAIL cistus (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The one failure is the record check, which compares the run's main figures
with ``runs/signoff.csv``. That file still held the figures of ``signoff-3``
on ``route-6``, and the routed wire length missed by more than its 2%::

    wire_length_um: 9.6161e+05, recorded as 9.0092e+05 (within 1.8e+04)

Every other recorded figure lay within 2%. The layout changed since
``signoff-3`` (two-stage requantizer, reset-gated ports, SLVT tree, window
padding), so the file was written again on the same layout, in a whole run
with ``--record`` and eight jobs from the same checkout and build folder. That
run took 38 minutes and ended::

    SIGNOFF PASS cistus: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those below but for the bench's run time, 45.6 s against
38.9 s, since with eight jobs the bench shares the machine with more checks.
The release run ``signoff-5`` judges against the file it wrote.

Results
-------

===========  ======  ==========================================================
check        result  report line or figure
===========  ======  ==========================================================
slack        pass    36 of 36 items; setup +26.5 ps at SS (``func``), hold +7.9 ps at FF
clocks       pass    port skew 19.2 ps at SS (at most 35.7), clock slew 40.0 ps at TT
ir           pass    2.27% on VDD and 2.10% on VSS at ``u_handoff.u_z_ring.u_macro``
power        pass    150.1 mW on ``test=workload``, ``func``, TT
drc          pass    0 violations
lvs          pass    metal and vias traced to the cells' pins; no device extraction for this kit
equiv        pass    6 of 6 items
gatesim      pass    11 runs on the synthesized and the final netlist, from three random starts and all ones
coverage     pass    99.9% of lines (1,523 of 1,524) and 99.8% of branches (595 of 596); the miss is ``rtl/sequencer.sv:184``
bench        pass    11 runs, 38.9 s together
mutants      pass    26 of 30 caught over all modules (86.7%, at least 85%), 20 of 20 in control logic
goals        pass    1,196 round cycles (at most 1,400), die 47,273 um2 (at most 47,300)
record       fail    wire length 961,612 um against 900,923 um recorded for ``signoff-3``
others       pass    lock, placement, size, structure, design, grid, crossings, macros, rtl, electrical, parasitics, corners, routing, exceptions, constrained, sdc
===========  ======  ==========================================================

Against ``signoff-3`` on ``route-6``, setup at SS fell from +32.0 to
+26.5 ps, hold at FF rose from +5.5 to +7.9 ps, and the cell area that
sign-off counts fell from 19,104 to 18,964 um2.

Our own checks after the sign-off all passed: floorplan and scan, stage
balance (68.2 ps), clone fanout (24 sinks), SLVT share (10.4%), clock tree
(315.8 ps, skew 40.9 ps), the routed-design gate (setup +19.1 ps at SS, hold
+8.2 ps at FF, no router violation), the four-state reset, lane latency
(8 cycles), clock-gate activity, scan shift (16 chains, 0 wrong bits), the
unit benches, the engine deadline and the hand-off views. ``make signoff``
exited 2 because the sign-off failed.

Mutant survivors
----------------

The survivors over all modules, as the run lists them::

    survivor 2 (all): rtl/operand_window.sv:144: 'port_load[2*p+n/7] && port_zero[p]' stuck at 1
    survivor 9 (all): rtl/sequencer.sv:253: u_reset_sync.second_n stuck at 1 as the condition of 'if (reset) begin'
    survivor 15 (all): rtl/round_events.sv:69: u_predecoder.u_events.hist_read inverted in 'hist_read | hist_valid'
    survivor 25 (all): rtl/uf_engine.sv:781: 'load_round == 5'd0' stuck at 1

These are the four that ``signoff/pending`` explains. The third is caught by
our own clock-gate activity check.

Not checked
-----------

* The memories have typical views only, so the slack of paths through them,
  their power and the IR drop are estimates, as the run notes.
* The activity for power comes from a run without cell delays, so glitch
  power is left out.
