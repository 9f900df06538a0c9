eco-2
=====

The layout of release 1.1: the functional ECO that gates each engine's edge
store enable (``eco/edge_fetch.patch``), applied to the final database of
release 1.0 (``rebuild-1``, the layout of ``route-8``), then the post-route
ECO stage. Commit ``4cc22bb``, ``make release-1.1`` on 8 threads. The two ECO
stages took 5 and 15 seconds of layout time, 1 minute 36 seconds with the
final report and GDS. The final DEF (SHA-256 ``bb7c518d...8464``) is byte
for byte that of the first build at commit ``60fb485``, which the whole
sign-off ``signoff-6`` judged.

Cause
-----

An engine that commits a window while an edge fetch is still under way stops
with its fetch counter behind the closed core gate, and in release 1.0 its
edge store then stayed enabled for reads at one address until the next
window. The memory check of our own workload run (``activity-1``) counts
2,098 such reads on the X store and 19,918 on the Z store, 399 of each while
the block is idle.

Change
------

The patched RTL holds the store's enable low while the state is ``IDLE`` or
``COMMIT``, and adds no register. Synthesis of the patched RTL gives 101,726
cells against 102,733, since it maps the whole design again, so the change is
made by hand in the database, by instance and net name, with the same logic:

* ``IDLE`` (00000) is the AND of the five state flops' QN outputs and
  ``COMMIT`` (11111) the NOR of them, an AND5 and an OR5 beside the flops.
* An inverter and an AND3 at the memory's ``ce_in`` pin gate the old enable
  net with both.

Every start cell is locked while the new cells are legalized, and only nets
whose pins changed lose their wiring. The functional ECO's report::

    cell added eco_x_edge_idle_and AND5x1_ASAP7_75t_L 232686 20520
    cell added eco_x_edge_uncommitted_or OR5x1_ASAP7_75t_L 231282 19710
    cell added eco_x_edge_busy_inv INVx1_ASAP7_75t_L 232524 20250
    cell added eco_x_edge_enable_and AND3x1_ASAP7_75t_L 132624 89640
    cell added eco_z_edge_idle_and AND5x1_ASAP7_75t_L 231228 82350
    ... (the same four for the Z engine)
    added 8 resized 0 removed 0 fill_added 5 fill_resized 3 fill_removed 14 nets_rerouted 20
    router_violations 0 antenna_violations 0

The 20 nets are the ten state QN nets, the two old enable nets and the eight
new ones. The fillers and decaps around the new cells were taken out and put
back. A first try placed the enable gate at the mean of its pins, 64 um from
the memory, and the long wire behind it read -24.7 ps at SS; starting it at
the memory's pin keeps the long wire on the old enable's buffered net and
gave +15.5 ps.

The post-route ECO stage then found three slew misses on the X decode's
outputs, which cross 170 um to the X edge store, and no setup or hold miss::

    both corners, 5_functional.odb: setup_wns_ps 15.5 setup_tns_ps 0.0 hold_wns_ps 8.2 hold_tns_ps 0.0 slew 3 capacitance 0 fanout 0
    cell inserted load_slew24827 BUFx2_ASAP7_75t_L
    cell resized eco_x_edge_uncommitted_or OR5x1_ASAP7_75t_L OR5x2_ASAP7_75t_SL
    both corners, repaired: setup_wns_ps 15.7 setup_tns_ps 0.0 hold_wns_ps 8.2 hold_tns_ps 0.0 slew 0 capacitance 0 fanout 0
    router_violations 0 antenna_violations 0

It added no hold buffer, because hold stayed above its 3 ps margin.

Frozen figures
--------------

Sign-off's frozen check against the 1.0 final DEF (``signoff-6``) passed
``ports``, ``placement``, ``clock_tree``, ``pins``, ``pin_order`` and
``outline`` with 0 changes each. ``logic``, ``netlist`` and ``base_layers``
are not kept, since the change adds logic and routes nets again.

===============  =====
figure           value
===============  =====
cells_added      9
cells_removed    0
cells_resized    0
cells_moved      0
nets_rerouted    23
===============  =====

The nine cells are the eight gates and the slew buffer; the one resize falls
on a new cell. The check does not count the fillers and decaps. Our own
reports list 21 different nets routed again by the two stages; sign-off
counts 23 nets whose wiring differs.

Timing
------

==========================  ==========  ==========  =====================
figure                      1.0         1.1         source
==========================  ==========  ==========  =====================
setup WNS at SS, flow       +19.1 ps    +15.7 ps    routed-design gate
hold WNS at FF, flow        +8.2 ps     +8.2 ps     routed-design gate
setup at SS, sign-off       +26.5 ps    +25.4 ps    ``signoff-5``, ``signoff-6``
hold at FF, sign-off        +7.9 ps     +7.6 ps     ``signoff-5``, ``signoff-6``
X edge enable, setup at SS  +89.4 ps    +15.7 ps    ``make worst-paths``
Z edge enable, setup at SS  +199.1 ps   +167.5 ps   ``make worst-paths``
==========================  ==========  ==========  =====================

Sign-off's worst setup path of 1.1 runs from ``u_x_engine.state[2]`` to
``u_x_engine.u_root_store.u_macro/wd_in[9]``, and its worst hold path from
``u_z_engine.state[2]`` to ``u_z_engine.u_edge_store.u_macro/ce_in``, one of
the new decode paths. TNS is 0 in every corner and mode.

Setup at SS from ``make worst-paths`` (flow extraction)::

    1  +15.7 ps  u_x_engine.state[2] -> u_x_engine.u_edge_store.u_macro/ce_in
               launch 306.3 ps through u_x_engine.u_core_gate, capture 254.2 ps, memory setup 50.0 ps
               data 591.4 ps in 14 cells: the flop 71.9, eco_x_edge_enable_and 71.9, rebuffer4821 59.2
    2  +16.9 ps  u_x_engine.state[2] -> u_x_engine.u_root_store.u_macro/wd_in[9]
    3  +19.2 ps  s2.g_lane[0].u_lane.mul1_carry[1] -> mul2_sign_copy, as in rebuild-1
    4  +19.6 ps  u_x_engine.state[2] -> u_x_engine.u_root_store.u_macro/wd_in[28]
    5  +20.0 ps  s2.g_lane[0].u_lane.mul1_carry[1] -> mul2_product[15]

Hold at FF gives the five paths of ``rebuild-1`` with the same slacks
(+8.2, +8.2, +8.4, +8.5 and +8.6 ps).

The AND3 adds 73.7 ps to the X enable path, and the two new loads on
``state[2]``'s QN (2.1 fF against 0.7 fF) raise its clock-to-output from 60.7
to 71.9 ps. That also takes the root store's ``wd_in[9]`` from +29.5 to
+16.9 ps and ``wd_in[28]`` from +30.9 to +19.6 ps in the flow. All stay
above the ECO's 10 ps setup margin, so the stage sized only what the slew
limit asked for. A buffer on each state output ahead of the decode would
give the root paths back their slack, at five cells an engine; we left it
out.

Own checks on this layout
-------------------------

``make own-checks`` (``RELEASE=1.1``, the default) on this layout:

================  ======  ====================================================
check             result  figure
================  ======  ====================================================
floorplan, scan   pass    the 1.0 floorplan and placement, which the ECO keeps
stage balance     pass    75.8 ps (limit 107), read on the final database
clone fanout      pass    24 sinks at most
SLVT share        pass    10.4% of 118,133 routed cells
clock tree        pass    315.8 ps insertion, 40.9 ps skew
routed gate       pass    0 router violations, +15.7 ps at SS, +8.2 ps at FF
equivalence       pass    routed netlist equal to the patched RTL
four-state reset  pass    0 of 1,162 control registers and enables unknown
lane latency      pass    8 cycles at most (limit 10)
scan shift        pass    16 chains, 128 bits each, 0 wrong or unknown
unit benches      pass    front end and hand-off rings, 8 runs
deadline          pass    mean window 3,849 cycles (Z) at 0.5%, 6,440 at 1%,
                          12,395 at 2%; ``syn_ready`` falls only in the two overload cases
gate activity     pass    the 25 figures of release 1.0
memory activity   pass    no access while idle, no edge read outside a fetch
views             pass    each read back, in ``build/views-1.1``
================  ======  ====================================================

The stage balance of ``route-8`` (68.2 ps) was read on its placed database,
before the clock tree and repair. The 1.1 layout has no placed database of its
own, so its figure comes from the final one, with the tree's buffers and the
repairs in it. The same report on the final database of 1.0 also reads
75.8 ps, with the same worst path in every stage, so the ECO moved none.
