eco-1
=====

The first runs of the ECO stage between routing and the final report, at
commit ``6324440`` on four threads. We ran it once in the full flow, whose
routed layout is that of ``route-6`` (same figures, 25 overflow edges, 0
router violations), and once on a damaged copy of that routed database
(``make eco-negative``).

Stage
-----

The stage extracts ``5_route.odb`` with the platform's rules, cuts at the
platform's resistance as sign-off takes them, and reads the SPEF for both
corners in one session under the layout's constraints (``flow/flow.sdc``,
with ``scan_en`` free). Setup is judged at SS and hold at FF, and the slew,
capacitance and fanout limits at both. If anything fails, the fillers are
removed and the limits, setup and hold are repaired in that order. Every cell
that kept its master is then put back where it stood and locked around
detailed placement. The nets whose pins changed or whose cells are new or
resized lose their wires, and the incremental global route and the detailed
route wire them again. The fillers go back, and the router must report 0
violations. If nothing fails, the routed database is copied unchanged.

The figures of the report come from twelve sessions of one corner and one
mode each, for the routed and the ECO's database at SS and FF, in ``func``
(the functional constraints), ``flow`` (the layout's) and ``shift``.

Routed design
-------------

Nothing failed, so the stage changed nothing::

    both corners, 5_route.odb: setup_wns_ps 27.0 setup_tns_ps 0.0 hold_wns_ps 3.8 hold_tns_ps 0.0 slew 0 capacitance 0 fanout 0
    nothing to repair: setup and hold within the margins, no slew, capacitance or fanout miss; the database is the routed one, unchanged
    inserted 0 resized 0 removed 0 nets_rerouted 0 router_violations 0

``5_eco.odb`` and ``6_1_fill.odb`` are byte for byte ``5_route.odb``. The
routed-design gate, the clock tree report, the equivalence check, the
hand-off views and the negative runs of our own checks all passed on the
final database made from it. Sign-off's slack and electrical checks on the
final DEF passed with +32.0 ps of setup and +5.5 ps of hold, the figures of
``signoff-3``::

    PASS  electrical   13 of 13 items passed, 553 s
    PASS  slack        36 of 36 items passed, 555 s
    figures: period_ns=0.714 setup_slack_ns=0.031998 hold_slack_ns=0.005477

======  ======  ==============  =============  =========================
corner  mode    setup WNS (ps)  hold WNS (ps)  slew, load, fanout misses
======  ======  ==============  =============  =========================
SS      func    27.0            7.5            0
SS      shift   7,649.3         7.5            0
FF      func    182.5           3.8            0
FF      shift   7,787.9         3.8            0
======  ======  ==============  =============  =========================

TNS is 0 everywhere, and the ``flow`` mode gives the ``func`` figures.

Damaged copy
------------

``scripts/eco_damage.tcl`` made the copy from ``5_route.odb`` and routed it
clean. The inverter on the worst setup path that the script could shrink went
from INVx5 to INVx1, the buffer with the most loads outside the clock tree
(a BUFx12 on the ``scan_en`` tree, 67 loads) to BUFx2, and one hold buffer
on the worst hold paths was taken out::

    eco_damage: rebuffer9046 INVx5_ASAP7_75t_SL -> INVx1_ASAP7_75t_SL
    eco_damage: rebuffer4405 BUFx12_ASAP7_75t_L -> BUFx2_ASAP7_75t_L, 68 pins on its output
    eco_damage: hold buffer hold19030 removed

The stage repaired it with three new cells and four resized ones, and routed
18 nets again::

    inserted 3 resized 4 removed 0 unchanged_cells_moved 0
    cell inserted load_slew21793 BUFx2_ASAP7_75t_L
    cell inserted hold21794 BUFx2_ASAP7_75t_L
    cell inserted hold21795 BUFx2_ASAP7_75t_L
    cell resized rebuffer4405 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
    cell resized rebuffer9046 INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_L
    cell resized remap12185 AND5x1_ASAP7_75t_L AND5x1_ASAP7_75t_SL
    cell resized remap14121 XOR2x1_ASAP7_75t_SL XOR2x2_ASAP7_75t_SL
    nets_rerouted 18
    router_violations 0 antenna_violations 0

================================  ===================  ===================
item                              damaged copy         after the ECO
================================  ===================  ===================
setup WNS, TNS at SS (func)       -47.4 ps, -5,397 ps  +8.1 ps, 0
hold WNS, TNS at FF (func)        -4.0 ps, -4.0 ps     +6.4 ps, 0
hold WNS at FF (shift)            -4.0 ps              +6.4 ps
slew misses at SS (flow)          68                   0
capacitance and fanout misses     0                    0
router violations                 0                    0
================================  ===================  ===================

The slew misses show only in ``flow``, because ``func`` and ``shift`` hold
``scan_en`` constant. Setup comes back to +8.1 ps and not to the routed
design's +27.0 ps, since the repair stops once the ends pass. In the session
with both corners loaded, hold after the ECO read +6.2 ps against +6.4 ps in
the FF session alone.

Hold repair first ran at a margin of 0, on a copy without the shrunk buffer.
It put in 315 hold buffers and resized 40 cells for the one failing end,
because at that margin it also pads ends that pass narrowly. The margin is now
-0.01 ps, which gave two hold buffers on that copy as on this one.

A router report with one violation, given as the routed design's, failed the
stage (``eco: FAIL 1 router violations in the routed database``), and the
check of the ECO's report failed on the damaged copy's own figures and on the
routed design's report, where no cell changed.

Run time
--------

The machine was shared, and the later runs met a load average of about 21 on
its 15 cores. Those figures are in brackets.

==========================================  ============
step                                        wall time
==========================================  ============
ECO session, nothing to repair              8 s
ECO session, damaged copy                   17 s (25 s)
detailed route in the damaged copy's ECO    2.2 s
twelve timing sessions                      31 to 35 s
whole stage, nothing to repair              41 s
whole stage, damaged copy                   48 s (78 s)
``make eco-negative``                       (101 s)
flow from the floorplan to GDS              228 s
==========================================  ============

Not checked
-----------

* Only the layout's constraints steer the repair. A miss in ``shift`` alone
  would be reported and not repaired.
* A hold miss of less than 0.01 ps counts as nothing to repair.
* A detailed route that stops on a pin without an access point never
  occurred here, and the stage has no retry for it.
* The repaired damaged copy went through no sign-off run, equivalence check
  or gate-level simulation.
