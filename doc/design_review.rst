Design review
=============

The block plan was reviewed against the requirements before design work, and
a second set of cases was read against the plan later. Each row gives the
failing case, its severity, the fix now in the specification, and the test or
run that covers it. Run names are the testbench's plusargs (``test=NAME``).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Layer 3 with one operand byte per site either used 2 of 8 lanes
       (352 cycles a layer, 1,372 a round) or requantized each corner's
       partial sum on its own, which changes flips (shift 1 with four
       partials of +1; shift 0 with +300 and -200).
     - serious
     - Lane (s, c) makes one corner qubit's X or Z partial sum from site s's
       own channels. A partial-sum buffer two qubit rows deep adds the INT24
       partials and requantizes once per output.
     - ``test=requant`` (both patterns, bit-exact against the model);
       ``round_cycles`` in ``test=workload``
   * - R2
     - All sites of a pass finished together and queued on one activation
       write port, so site 12 wrote 19 cycles after its last read.
     - serious
     - The weight word moves one site a cycle, so sites finish one cycle
       apart and each writes 8 cycles after its own last read.
     - the read-to-write latency assertion in the pre-decoder, on every
       output of every layer, which fails any bench run above 10 cycles
   * - R3
     - At 6 sites a pass, layers 1 and 2 alone took 1,980 cycles, over the
       2,100 of a 1.5 us round.
     - serious
     - Layer-1 weights sit in registers and a lane adds the three rounds of a
       spatial tap in one cycle; layer 3 as in R1.
     - the schedule test of the model for 6, 12 and 16 sites;
       ``round_cycles`` at the built size
   * - R4
     - A reset in mid-traffic left a beat in the skid buffer, whose clock
       gate was closed during reset, and the beat was written after release.
     - serious
     - The internal reset is ORed into every clock gate's enable.
     - ``test=reset_traffic``; the four-state reset simulation (``make reset-sim``), which passes on the frozen RTL
   * - R5
     - A swap took effect at the front end's round boundary while the lane
       array lagged, so earlier rounds used the new weights, and writes
       staged after the swap overwrote the unused set.
     - serious
     - The swap applies from the round after the swap packet, once the
       pre-decoder reaches it. Configuration packets wait while a swap is
       pending.
     - ``test=config_swap``
   * - R6
     - A swap on an unfilled bank, or layer 1 of the first rounds, read
       SRAM words never written since reset.
     - serious
     - A written-word map per bank refuses such a swap and reports it. A
       reset-cleared round count makes earlier rounds read as zero.
     - ``test=config_swap``; the four-state reset simulation (``make reset-sim``) and sign-off's gate-level runs from three random starts and from all ones (``signoff-2``), which pass
   * - R7
     - A window tag in the root entry matched power-up contents with
       probability 2^-15 a node and wrapped after 0.36 s.
     - moderate
     - Every window writes all 1,320 root entries and clears its edge state.
     - ``test=windows``; sign-off's gate-level runs from random starts (``signoff-2``), which pass
   * - R8
     - An asynchronous reset dropped ``syn_ready`` and ``cor_valid`` inside
       the neighbours' capture window.
     - moderate
     - The synchronizer takes both reset edges onto ``core_clk``; handshake
       outputs come from registers, gated by the synchronized reset (L4).
     - ``test=reset_phase`` and ``test=reset_ports`` (outputs change only at
       clock edges)
   * - R9
     - A 64 nm clock trunk breaks the kit's M6 and M7 width rule.
     - moderate
     - The trunk is 32 nm wide with an empty track on each side, or 160 nm
       with 72 nm spacing.
     - the router's check on the routed block (0 violations, ``route-5``) and sign-off's DRC (``signoff-2``), which pass

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A measurement error straddling the commit boundary (defects at
       rounds 10 and 11 of a stabilizer) was paired in one window, and its
       later defect was loaded again alone in the next window.
     - serious
     - Each engine keeps 60 carry bits. A committed time edge into the first
       uncommitted round toggles its stabilizer's bit, and the bits are XORed
       into that round's defects when the next window loads.
     - ``test=windows`` (the straddling pair commits nothing)
   * - S2
     - A configuration write after a swap packet waited for the next round,
       which sat behind it in the same stream, so the port hung.
     - serious
     - The swap completes once every round accepted before it has finished
       in the pre-decoder, without the next round.
     - ``test=config_swap`` (a write right after a swap with no round after
       it)
   * - S3
     - The plan did not say whether syndrome bits are measured values or
       changes, and the engines and flips are right only for changes.
     - moderate
     - The syndrome port carries detection events (changes from the previous
       round). The interface document says so.
     - every model-checked run (the model works on detection events)
   * - S4
     - One written map accepted a swap to a bank that was never filled,
       after the other bank had been filled and swapped.
     - serious
     - One 117-bit map per physical bank, cleared only by reset. Unwritten
       words keep that bank's older values.
     - ``test=config_swap`` (a one-word update to the unfilled bank is
       refused)
   * - S5
     - A full history ring overwrote the two earlier rounds that layer 1 of
       the oldest unfinished round still needed.
     - serious
     - The pre-decoder keeps the two earlier rounds in registers, so a
       history word is free once read and the ring holds 256 unread rounds.
     - ``test=backpressure`` (fills the ring)

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The layer-3 drain wrote a qubit row only when the first site two
       plaquette rows later arrived, so most flips were written 11 to about
       19 cycles after their last read, and the latency assertion covered
       layers 1 and 2 only.
     - serious
     - Each qubit goes to the requantizer from the site that adds its last
       partial. Flips are written 9 cycles after the last read, and the
       assertion covers every flip.
     - the latency assertion in every bench run
   * - L2
     - The plan turned both root memories on their side. Their pins are 24 nm
       squares on M4 under the macro's M4 obstruction, which the router can
       enter only along an M4 track from outside the edge, and turned they
       face the wrong way: global routing found no access to any of the 184
       pins (``route-1``).
     - serious
     - The roots stand upright, back to back in the middle of the east part,
       in the 169.6 um core that the grown design needs anyway. The floorplan
       note gives the new east part.
     - the router's pin access in every flow run; the floorplan check holds
       the roots' orientation and place
   * - L3
     - The memories' clock pins, taken off the clock net and hung on the
       register tree by hand, were clocked up to 80 ps away from the
       registers they talk to; left on the net, the tree builder clocked them
       up to 48 ps ahead of the registers (``route-2``, ``route-3``).
     - moderate
     - The memories stay on the clock net as sinks of the register tree, and
       each one that arrives more than 15 ps before the registers' median
       gets up to four trim buffers.
     - the clock tree report over every register and memory clock pin
   * - L4
     - The skid buffers cleared their ready and valid registers at edge A+2,
       the first edge at which the registers take the reset, so a syndrome
       packet offered then was taken at the edge that cleared the front end
       and lost, and ``cor_valid`` offered a packet at that edge.
     - serious
     - The skid buffer gates ``in_ready`` and ``out_valid``, and its push and
       pop, with the internal reset, so both ports close in the cycle after
       edge A+1.
     - ``test=reset_ports`` (22 transfers in reset on the earlier RTL, none
       now) and the bench's check of every transfer against the internal
       reset worked out from ``core_rst_n``, in every run
   * - L5
     - An engine that commits a window while an edge fetch is still under way
       stops with its fetch counter behind the closed core gate, and its edge
       store stays enabled for reads at one address until the next window:
       2,098 X and 19,918 Z reads that no fetch uses on the workload, among
       them every cycle of the idle block (``activity-1``, release 1.0).
     - minor (power only)
     - Release 1.1 holds the edge store's enable low in ``IDLE`` and
       ``COMMIT``, applied to the 1.0 layout as a functional ECO (``eco-2``).
     - ``make memory-activity``, which fails on the 1.0 RTL; sign-off's
       equivalence and frozen checks of the ECO layout (``signoff-6``)
   * - L6
     - The integration note gave the memories nearly all of the 150.1 mW,
       while the power check's instance table gives them 54.4 mW from their
       Liberty views plus the 48 mW that the limits add, and the cells about
       48 mW.
     - minor (documents)
     - The integration note, section Estimates, gives the split from the
       instance table (``signoff-6``).
     - the power check of each whole sign-off run
   * - L7
     - The worst setup path of release 1.0 (``mul1_carry[1]`` to
       ``mul2_sign_copy``, site 2, lane 0) ends in three hold buffers of
       85.5 ps at SS, which a short path from ``mul1_sum[15]`` through the
       same adder needs only because the capture branch is 9 ps later at FF.
     - moderate (margin and area)
     - None in release 1.1, whose placement is frozen. ``rebuild-1`` records
       the path, the short path's FF hold picture and the slack without each
       buffer, as the first lead for a later job. Release 1.2 repairs hold
       only where it misses and puts the last cells on the short path's own
       branch; the lanes' mul1 to mul2 paths carry no hold cell on their
       setup-critical segment (``dataflow-7``).
     - ``make worst-paths``, ``make hold-cells``
   * - L8
     - The lane array spread over the whole core, with 27% of its registers in
       the pre-decoder's part, and 849 of the X engine's 1,119 registers stood
       east of both roots, its state registers 100 um from its edge store,
       though the floorplan note said the X engine filled the west half of the
       east part (``route-8``). The X edge store's enable was 1.1's worst
       setup path.
     - moderate (margin)
     - Release 1.2 places the macros along the data flow, with each unit's
       width from its area; 99.3% of the pre-decoder's, 99.6% of the X
       engine's and 99.9% of the Z engine's registers lie in their regions,
       and the enable path has 123.5 ps (``dataflow-7``). The floorplan note
       is corrected from the figures of ``route-8``.
     - ``make regions``, which fails on ``route-8``
   * - L9
     - The routed design held 6,517 hold cells, 5.5% of its cells, against
       about five an input for the memories' 1,000 inputs in the plan; 124 lay
       on paths with under 50 ps of setup slack.
     - moderate (area and margin)
     - The repair had padded ends that met its margin, on estimated wires, and
       4,166 cells were spare on the final extraction. Release 1.2 repairs
       only missed ends, with the kit's delay cells, after the tree only
       beyond 10 ps: 1,222 cells, 88.9 um2, one on a path under 50 ps
       (``dataflow-7``; ``signoff/pending``, ``hold_cells_setup``).
     - ``make hold-cells``, which fails with a limit of 100 cells
   * - L10
     - The memory check was said to judge the idle block only at the end of
       the run, with the 1.0 RTL as its only bad input.
     - minor (verification)
     - The probe judges every edge at which the block is idle; the workload
       offers packets until its last round, so its block is idle only in the
       last 399 edges, and the check now reports each idle span. A second bad
       input reads the X edge store once in that span
       (``tests/negative``), and the check fails on it.
     - ``make memory-activity-negative``
   * - L11
     - The engines' state and address registers lie up to 95.9 um from their
       root's address pins in release 1.2, against the 50 um target.
     - minor (margin)
     - None: the root's address pins lie 70 to 140 um from its read data
       along its face, and the next address is a field of the entry just
       read. Three plans were tried (``dataflow-1`` to ``dataflow-3``); the
       miss is listed (``region_distances``).
     - ``make regions``
   * - L12
     - Several ports of release 1.2 leave more than 10 ps less slack than in
       1.1 (``cor_data`` up to 108 ps of setup at SS, ``cor_ready`` 44 ps of
       hold), so 1.2 is not a drop-in for a chip closed on the 1.1 models.
     - moderate (integration)
     - None in the layout: holding each port to its 1.1 slack broke the
       internal timing (``dataflow-6``). The integration note, section Release
       1.2, names the ports and what the chip must do; every port meets the
       specification's budgets.
     - the view checks and ``scripts/compare_views.py``

Derivative review
-----------------

The plan of the derivative ``cistus48`` (48 lanes for 1.5 us rounds) was
read against the requirements and the block plan in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The activity bench held 12 passes and 960 weight reads a round; at 6
       sites the sequencer makes 20 passes and 1,600 reads, so the workload
       run fails.
     - serious
     - The expected figures come from the site count (960 at 10 sites, 1,600
       at 6).
     - ``test=workload`` and ``test=config_swap`` on both levels (``bench-2``)
   * - D2
     - The scan-shift, reset and lane-latency benches instantiated ``cistus``,
       and the deadline monitor and memory probe bound to it, so on
       ``cistus48`` they ran the wrong design or nothing.
     - serious
     - Every bench and probe takes the top module and the site count from
       defines, prints the site count it elaborated and fails on any other.
     - each own check on ``cistus48``; a bench asked for 6 sites on a
       10-site build fails (``bench-2``)
   * - D3
     - The deadline cases were paced at 1,400 cycles and judged against
       15,400, so at 6 sites the history filled and the falling case stayed
       under 23,100.
     - serious
     - The cases are generated at 2,100 cycles, windows are judged against
       23,100 cycles, and the 5% case must fall (the 4% case stays just over
       the deadline without a fall).
     - ``make deadline LEVEL=cistus48`` (``deadline-2``)
   * - D4
     - The overrun's pace bound (1,300 cycles) could not fail at 1,862 cycles
       a round, and the reset-phase gaps missed layer 3 of round 1.
     - serious
     - The generator writes the schedule-timed vectors for each site count
       (``--sites``); the overrun's check starts where the hand-off fills.
     - the overrun and reset-phase runs at 6 sites, each failing on a bad
       input (``bench-2``)
   * - D5
     - The budgets were scaled instead of recomputed (2,000 cycles, 5%
       spare).
     - moderate
     - The specification, section Derivative cistus48, gives 1,862 cycles,
       11.3% spare and a full history drained in about 2,000 intervals.
     - ``round_cycles`` in sign-off (1,862 against 2,100) and ``deadline-2``
   * - D6
     - The plan laid the 166.6 um roots turned along the north and south
       edges; the router reaches none of their pins (``cistus48-1``), as in
       finding L2.
     - serious
     - The roots stand upright and the core is as tall as a root, at 63%
       (1.44:1 core instead of 1.6:1).
     - the router's pin access in every flow run; the floorplan check
