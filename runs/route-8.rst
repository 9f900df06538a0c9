route-8
=======

The release layout: commit ``f775fe4``, full flow from synthesis through the
ECO to GDS on 8 threads. It carries two RTL changes since ``route-7``, the
port reset gating of the skid buffers (``reset-3``) and the two-stage
requantizer (``checks-3``), and six flow changes made on this RTL, below.
The flow gives the same database on 4 and 8 threads, so the figures were
read on a build of the same sources before the release run and are the same
in it. The whole sign-off run on this layout is ``signoff-4``.

Cause
-----

The first build with the reset-gated skid buffers (the requantizer still in
three stages, LVT tree) failed our clock tree report::

    nominal  register      321.4     377.9      56.5
    nominal  memory        326.5     383.4      56.9
    FAIL insertion delay 383.4 ps over 380 ps
    FAIL skew 62.0 ps over 60 ps

Its register median came 11 ps later than in ``route-7``, and the memory
clock trim had put a root memory behind every register. A trim buffer adds
about 30 ps, so a memory 16 ps early came out 14 ps late. The same netlist
also gave 8,625 hold buffers against 6,345, most of the rise in front of
logic in the engines, whose gated trees were the latest branches. The
requantizer change alone, with the LVT tree, gave 369.9, 385.3 and 379.1 ps
of insertion over three placer seeds (``checks-3``), so the tree had no
margin on any placement.

Our routed-design report read the constraints before the parasitics, and
the port budgets take as reference the register clock pin at the mean
arrival found on the wires loaded at that time. It read the scan inputs'
hold at FF 4 ps below the ECO, which reads the parasitics first.

Fix
---

* The tree builder and the trunk take SLVT buffers (BUFx12f, BUFx16f,
  BUFx24). The trunk's end sees the edge at 123.4 ps at SS against 133.7 ps,
  and the tree below it gains the rest.
* A trim buffer that would leave a memory clock pin later than every
  register, or further past the register median than it was before, is
  taken out again.
* The routed-design report reads the parasitics before the constraints.
* The ECO repairs setup 10 ps and hold 3 ps above zero.

With these four changes and the two-stage requantizer (commit ``08a9802``)
the default seed started detailed routing with 25 gcell edges one track
over, 19 of them on M6 at the roots' south ends and north of them, and six
beside the operand window (x = 32 to 42 um, y = 32 to 38 um), where the
window's words and select muxes sit. The router cleared them all, but a full
reroute of the repaired design gave 39, and M6 at 0.15 still gave 19 at the
first route. Two more changes:

* Global routing keeps 10% of M6 back, against 20%. M6 is about a third
  used, and over the roots it has no pin to reach. Alone, this left 3 edges
  into detailed routing, all beside the window.
* The operand window's 4,475 named cells are placed with one site of
  padding on each side. Padding is not counted as cell area, so the
  utilization after detailed placement stays at 64.0%.

The ECO on the final layout inserted 257 hold buffers and resized 36 cells,
and took setup at SS from -1.2 to +19.1 ps and hold at FF from -1.3 to
+8.2 ps, with 554 nets routed again and no router violation::

    eco: both corners, 5_route.odb: setup_wns_ps -1.2 setup_tns_ps -1.8 hold_wns_ps -1.3 hold_tns_ps -1.3
    eco: inserted 257 resized 36 removed 0 unchanged_cells_moved 0
    eco: both corners, repaired: setup_wns_ps 19.1 setup_tns_ps 0.0 hold_wns_ps 8.2 hold_tns_ps 0.0
    eco: router_violations 0 antenna_violations 0

Our own reports on the final layout::

    route_gate: router violations 0, setup WNS 19.1 ps at SS (0 ends), hold WNS 8.2 ps at FF (0 ends)
    PASS insertion delay 315.8 ps (limit 380), skew 40.9 ps (limit 60)
    PASS stages within 68.2 ps, limit 107 ps

Results
-------

Cells are counted without fill, taps and decaps. The ``8cd43ce`` column is
the first build of the reset-gated RTL (three-stage requantizer, LVT tree),
whose slacks are the ECO's reading, and the ``08a9802`` column the build
before the last two changes. Neither was kept.

=============================================  ==============  ==============  ==============  ==============
item                                           route-7         ``8cd43ce``     ``08a9802``     route-8
=============================================  ==============  ==============  ==============  ==============
stage spread (placed)                          93.9 ps         115.3 ps        52.5 ps         68.2 ps
hold buffers in the routed design              6,397           8,625           5,690           6,517
clock tree buffers                             1,679           --              1,593           1,568
cells routed                                   119,030         --              117,518         118,124
standard cell area, routed                     19,148 um2      --              18,889 um2      18,964 um2
global route wire length                       1,177.1 mm      --              1,239.4 mm      1,198.1 mm
overflowed edges, first global route           6               4               27              0
overflowed edges into detailed routing         0               --              25              0
router violations                              0               0               0               0
setup WNS, SS, extracted, after the ECO        +1.2 ps         +11.8 ps        +12.6 ps        +19.1 ps
hold WNS, FF, extracted, after the ECO         +2.9 ps         +5.1 ps         +8.0 ps         +8.2 ps
insertion delay, skew (SS, nominal)            361.4, 50.0 ps  383.4, 62.0 ps  315.6, 43.0 ps  315.8, 40.9 ps
SLVT share, routed design                      --              --              9.9%            10.4%
flow's total power (final report)              285 mW          --              290 mW          292 mW
=============================================  ==============  ==============  ==============  ==============

The ``route-7`` column was counted on a rebuild at its merge commit
``b1b445c``, which gave its record's slacks and first-route overflow, with
the same script as the other columns: hold buffers are the ``hold`` cells
left in the routed design, clock buffers take in the trunk and trim
buffers, and the area leaves out macros, fill and taps. Its hold and slack
figures were read by the routed-design report before its order was
changed.

Placer seeds
------------

The sources of ``route-8`` placed with seeds 2 and 3 of the global placer
(``GLOBAL_PLACEMENT_ARGS``), each in a build folder of its own:

======================================  ============  ============  ============
item                                    default       seed 2        seed 3
======================================  ============  ============  ============
stage spread (placed)                   68.2 ps       85.4 ps       53.2 ps
insertion delay, skew                   315.8, 40.9   322.9, 52.4   320.4, 44.6
setup WNS at SS, hold WNS at FF         +19.1, +8.2   +14.7, +8.5   +10.9, +7.7
overflowed edges into detailed routing  0             3             0
router violations                       0             0             0
hold buffers inserted                   6,518         6,554         7,161
SLVT share, routed design               10.4%         9.9%          8.6%
======================================  ============  ============  ============

Open
----

* Seed 2 starts detailed routing with 3 edges one track over. The default
  seed, which the release uses, starts with none.
* The stage spread moves by 32 ps between seeds, and the hold buffer count
  by 640. Both stay within their limits on the three seeds.
