Cistus-QEC specification
========================

Cistus-QEC decodes one distance-11 rotated surface-code qubit in real time. A
round of 120 detection events (60 X, 60 Z) arrives on a 128-bit valid/ready
port once a microsecond. A small convolutional network flips the data qubits
that it is sure of, the residual events go to two union-find engines, and
Pauli-frame updates leave on a second 128-bit port. The block is one flat ASAP7
macro, ``cistus``, closed at 1.40 GHz (714 ps) at SS, 0.63 V, 100 C, with 12
SRAM macros.

This document is the block's specification. It is held together with these
chapters, which carry the detail:

* Cistus-QEC unit contract: names, packet formats, geometry, network
  definition and the signals between units.
* Cistus-QEC interface: ports, packets, registers, reset and the outcome of
  colliding requests.
* Cistus-QEC pre-decoder: network schedule, bank port use cycle by cycle,
  lane pipeline and round cycles.
* Cistus-QEC union-find engines: graph, window, algorithm and cycle budget.
* Cistus-QEC floorplan: outline, macros, pins, power grid and clock plan.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - front end
     - Skid buffer and packet decode. Rounds go to the history and
       configuration words to the shadow weight bank. A swap is checked
       against the shadow bank's written map and applies from the next round.
   * - syndrome history
     - X and Z rings of 256 rounds, one round a word. It absorbs
       back-pressure and feeds the pre-decoder.
   * - pre-decoder
     - Sequencer, weight store, lane array of ``8 x LANE_SITES`` INT8 MAC
       lanes, operand window, layer-1 weight registers, partial-sum buffer and
       activation banks. It gives each round's X and Z flips.
   * - residual unit
     - XORs the applied flips into the round's events, writes the residual to
       the hand-off and emits the flips as a Pauli-frame update; it sends a
       round's flips without waiting for its hand-off write.
   * - hand-off
     - X and Z two-port rings of 64 rounds between the residual unit and the
       engines.
   * - union-find engines
     - One for X residuals, one for Z. Growth, merge and peeling over a
       22-round window, committing the oldest 11 rounds.
   * - correction output
     - Merges flip, commit and status packets onto the 128-bit port.

The throughput goal is 1,400 cycles a round (1 us at 1.40 GHz, which is 14
times the controller's 100 MHz reference). At 12 sites a pass (96 lanes) a
round takes about 1,060 cycles. The pre-decoder chapter derives the round
cycles for 6, 12 and 16 sites. The sizing parameter ``LANE_SITES`` may be set
from 6 to 16; at 6 the block still keeps 1.5 us rounds (2,100 cycles).

Real-time budget
----------------

Rounds arrive once a microsecond, 1,400 cycles at 1.40 GHz, and the block
keeps real time when every unit keeps that pace on average:

.. list-table::
   :header-rows: 1

   * - unit
     - budget
     - built
   * - pre-decoder
     - 1,400 cycles a round
     - 1,196 cycles at 10 sites
   * - each union-find engine
     - 15,400 cycles a window on average (11 rounds)
     - 3,800 at a 0.5% error rate, 6,400 at 1%, 12,300 at 2%

A window may run over its 15,400 cycles as long as the backlog fits the
hand-off, which holds 42 rounds beyond the window being decoded. A lone window
may take 58,800 cycles, and a run of slow windows may pile up 43,400 cycles
over the deadline in all, before the residual unit waits. The history's 256
rounds come after that, and with rounds arriving once an interval,
``syn_ready`` falls only when they are full.
With every detection event left to the engines, the block keeps real time up
to a 2% physical error rate. A pre-decoder that removes defects raises that
rate, and one whose wrong flips add defects lowers it. The union-find chapter, section Deadline, derives
these figures and gives the sustained runs behind them.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - use
   * - weights, 2
     - fakeram7_128x64
     - active and shadow; 117 of 128 words hold 27 + 72 + 8 weight words, 9
       bias words and 1 shift word
   * - syndrome history, 2
     - fakeram_256x64
     - X and Z, one round a word
   * - activations, 2
     - fakeram7_128x64
     - layer-1 output in one, layer-2 output in the other, one site a word
   * - residual hand-off, 2
     - fakeregfile_64x64
     - X and Z, one round a word, 64-round ring
   * - cluster roots, 2
     - fakeram7_2048x39
     - one per engine, one entry per node
   * - edge growth, 2
     - fakeram_256x64
     - one per engine, 4 bits per edge

The macros' Liberty views are typical only, so every figure that rests on them
is an estimate and carries a 10% derate. Their inputs need 50 ps of hold at
every corner.

SRAM contents are never reset, and no word is read before it is written after
reset. The weight banks are read only after an accepted swap, and a swap is
accepted only when the shadow bank's map shows all 117 words written. The
activation banks are written in a round before they are read. The engines
write every root entry and clear the edge state at the start of each window.
The history frees a word once the pre-decoder has read it, because the
pre-decoder keeps the two earlier rounds in registers.

Clock, reset and test
---------------------

* One clock, ``core_clk``, from a pin at the north-east corner. The target is
  at most 380 ps of insertion delay and 60 ps of skew over every register and
  SRAM clock pin.
* ``core_rst_n`` is asynchronous and active low. A two-stage synchronizer
  takes both edges onto ``core_clk``, so every register and port output
  changes only on a clock edge. Resets are synchronous, because the kit's
  scan flops have none. Every control register is reset. Datapath registers
  that are always written before they are read after reset (pipeline data,
  window words, weight chain words) carry no reset, because a reset gate on
  each of them cost about a sixth of the first synthesis's cells. The minimum
  reset is 16 cycles.
* Every register bank is clocked through an ICG behind the ``clock_gate``
  wrapper, whose enable is ORed with the internal reset so that a reset
  reaches banks whose enable is off (review R4).
* Full scan: 16 chains of SDFH flops, swapped in after the floorplan and
  stitched by location after global placement. Once the clock tree is built,
  each chain is put in order again so that it visits its flops clock leaf by
  clock leaf, which keeps most scan links within one leaf and spares hold
  buffers. SDFH has only QN, so the chains invert. No chain ends on the
  synchronizer's first stage.

Activity
--------

Power rests on the activity of the workload run, so the memory accesses and
the enables of the gated banks are specified here. They follow from the round
schedule and the window fill of the pre-decoder chapter (sections Schedule and
Operand window) and from the window load of the union-find chapter (sections
Window and carry, and Algorithm). At the built size of 10 sites a pass a layer
has ``P = 12`` passes.

An access is a rising clock edge at which a macro's chip enable (``ce_in``),
or a register file's read or write enable (``ren_in``, ``wen_in``), is high.
A gate is open at an edge where its ICG's enable pin is high. Because that pin
carries the reset as well, counting starts at the third edge after
``core_rst_n`` rises, the first one at which the synchronized reset is low.

.. list-table::
   :header-rows: 1

   * - memory
     - reads
     - writes
   * - weight banks
     - ``80 P`` (960) a round, the 72 layer-2 and 8 layer-3 words of each
       pass, from the round at which the first accepted swap applies; 37 at
       each accepted swap (words 0 to 26 and 107 to 116)
     - one for each configuration word accepted at an address below 117
   * - syndrome history, X and Z
     - one a round each
     - one a round each
   * - layer-1 activations
     - 120 a round, the window fill
     - 120 a round, one a site
   * - layer-2 activations
     - 120 a round, one a site in layer 3
     - 120 a round, one a site
   * - residual hand-off, X and Z
     - 22 for each window of its engine
     - one a round each
   * - cluster roots, each engine
     - set by the defects
     - at least 1,320 a window, the 22 rounds of 60 entries of the load
   * - edge growth, each engine
     - set by the defects, only in the fetches of a window that the engine
       works on
     - at least 255 a window, the clear

Rounds before the first accepted swap read no weight bank, because their flips
are forced to zero. Reads go to the active bank and writes to the shadow bank.
The window fill reads the layer-1 bank only at the 120 stabilizer plaquettes
of its 12 rows of 12 columns. The other 24 fill cycles of a round write a zero
word and must not enable the bank. An engine loads window ``k`` once rounds
``11k`` to ``11k + 21`` are in the hand-off, so ``R`` rounds give
``(R - 22) / 11 + 1`` windows (rounded down) for ``R`` of 22 or more. The
schedule model computes the per-round figures for every legal site count.

.. list-table::
   :header-rows: 1

   * - gate
     - open edges
   * - round-event control (``u_events.u_control_gate``)
     - exactly four a round: the request, ``hist_read``, ``hist_valid`` and
       ``round_start``
   * - round-event next, shift and result (``u_events.u_next_gate``,
       ``u_shift_gate``, ``u_result_gate``)
     - one a round each, at ``hist_valid``, ``round_start`` and
       ``result_load``
   * - hand-off count (``u_handoff.u_count_gate``)
     - one a round, at the write

The round-event control gate opens when the prefetch asks for a round, which
it does once the history holds one and neither a read nor a prefetched round
is pending. The history answers three cycles after ``hist_read``, and a round
starts only once its events are in, so the four edges of a round never
coincide. The enable must be low in every other cycle, in particular while a
read is pending, while a prefetched round waits for its start and while the
history is empty.

The block is idle once no packet is offered on the syndrome port and every
packet that the accepted ones give has left: both flip packets of each round,
one commit for each window of each engine and one status for each swap
packet. From the second edge after the last of them is taken, every gate
enable must be low apart from the control gates of the sequencer and the
window sequencer, whose enables are tied high, and no memory may be written or
read.

An engine may commit a window while an edge fetch is still under way. Its edge
store is enabled only outside ``IDLE`` and ``COMMIT``, so such a fetch reads
nothing more, and the fetch counter runs out once the core gate opens for the
next window. In release 1.0 the enable lacked this hold, and an engine that
stopped this way kept its edge store enabled for reads at one address in every
cycle until the next window started. On the workload (55 rounds, 4 windows of
each engine) that gave these reads:

.. list-table::
   :header-rows: 1

   * - edge reads, workload
     - X, 1.0
     - X, 1.1
     - Z, 1.0
     - Z, 1.1
   * - whole run
     - 14,261
     - 12,163
     - 26,643
     - 6,725
   * - a window
     - 3,565
     - 3,041
     - 6,661
     - 1,681
   * - a round
     - 259.3
     - 221.1
     - 484.4
     - 122.3
   * - outside a fetch
     - 2,098
     - 0
     - 19,918
     - 0

The reads within fetches are the same in both releases. In 1.0 the idle block
read each edge store in every one of its 399 idle cycles.

The memory models count their own accesses, and the testbench compares the
counts with the table above on the workload and configuration-swap runs. It
fails on any count that differs, on a root or edge write count below its
minimum, and on any access other than an edge read while the block is idle,
which release 1.0 makes.
The root and edge reads are not judged. Because the models are the same in the
RTL and in every netlist, so are the counts. The testbench that sign-off runs
may not look inside the design, so the gate figures and the closed gates of an
idle block are checked by our own simulation of the workload, which binds a
probe to every clock-gate cell (``make gate-activity``). A second run of our own
(``make memory-activity``) binds a probe to every macro port and to each
engine's edge store, and fails on any access while the block is idle and on any
edge read in a cycle where the engine issues no fetch or is in ``IDLE`` or
``COMMIT``. The probe judges every edge at which the block is idle, but the
workload offers packets until its last round, so its block is idle only at the
end of the run. The check has two negative runs. Release 1.0 fails it, and so
does release 1.1 with one read of the X engine's edge store in that idle end.

Constraints
-----------

.. list-table::
   :header-rows: 1

   * - item
     - ``func``
     - ``shift``
   * - period
     - 714 ps
     - 10 ns
   * - uncertainty, setup and hold
     - 21 ps, 10 ps
     - 21 ps, 10 ps
   * - derate, cells and nets
     - 5% early and late
     - 5% early and late
   * - ``scan_en``
     - held at 0
     - held at 1
   * - ``syn_*`` outside the block
     - 285 ps maximum, 0 minimum
     - not timed
   * - ``cor_*`` outside the block
     - 320 ps maximum, 0 minimum
     - not timed
   * - ``scan_in*``, ``scan_out*``
     - not timed
     - 2 ns

Port delays count from the mean register clock arrival. Inputs are driven by
a BUFx2 of the LVT library and outputs see 4 fF. ``core_rst_n`` has a maximum
delay of one period and no hold check, because the synchronizer resolves it.
Nothing else is an exception.

Size and the sizing parameter
-----------------------------

The requirements estimate about 82,000 placed cells at 96 lanes. The first
full synthesis at 12 sites a pass gave 129,583 cells (24,415 registers), and
the same RTL gave 118,944 cells at 10 sites and 106,702 at 8. So each site
cost about 5,700 cells and about 61,000 cells did not scale with the site
count, most of them in the operand window, the partial-sum buffer, the
requantizer and the layer-1 weight registers.

We then took the reset off datapath registers that are always written before
use, narrowed the window to seven bits a byte, shared eight adders in the
partial-sum buffer and narrowed the requantizer's last stage. That brought the
block to 101,935 cells at 12 sites (run ``place-2``), still about 110,000 once
placed. No setting of ``LANE_SITES`` from 6 to 16 reaches 82,000 placed cells
while keeping the 1,400-cycle round: 9 sites is the least that does (1,344
cycles), and 6 sites would still leave about 80,000 synthesized cells.

We build at 10 sites (80 lanes). A round takes 1,196 cycles, which leaves 14%
of the round budget for the pre-decoder to work off a backlog that the engines
leave in the history, and the block stays inside the size at which the whole
sign-off fits this machine. With the timing fixes
that followed, run ``place-3`` gave 97,374 cells after synthesis and 102,160
placed. The register copies that bound broadcast fanout then brought it to
101,916 and 107,080 (run ``place-4``). The copies that took every broadcast
to 24 sinks or fewer brought the frozen RTL to 103,308 cells after synthesis
(24,162 registers) and 109,019 placed. The clock tree adds 1,658 buffers.
Hold repair added 19,506 more in ``route-5``, most of them on scan links
between clock leaves, and 7,181 once the chains were put in order by leaf
after the tree, so the routed block holds 118,431 cells besides fill and taps
(run ``route-6``). The two-stage requantizer and the reset-gated ports of the
release RTL give 102,733 cells after synthesis (23,926 registers) and 109,018
placed, and the release layout holds 118,124 routed cells besides fill and
taps (run ``route-8``). The planned size is corrected to about 109,000 placed
cells; the run records give the measured count of each run.

Derivative cistus48
-------------------

``cistus48`` is the block for a controller that sends a round every 1.5 us,
2,100 cycles at 1.40 GHz. It is the RTL of release 1.1 at ``LANE_SITES`` = 6
(48 lanes) under the top module ``cistus48``, made by a patch on a copy of
that RTL. Ports, clock, modes, constraints, the 12 memories, the hand-off, the
history and both engines are those of ``cistus``. Only the lane array
changes, with 6 sites a pass and so ``P = 20`` passes a layer instead of 12.
The sections above give
``cistus`` at 10 sites, and where a figure follows from the pass count or the
round interval, the table gives its value for ``cistus48``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cistus48``
     - from
   * - round interval
     - 2,100 cycles (1.5 us)
     - the controller
   * - pre-decoder round
     - 1,862 cycles
     - schedule model; the testbench's ``test=workload`` measures 1,862
       (``FIGURE round_cycles``)
   * - spare cycles a round
     - 238 (11.3% of the interval)
     - 2,100 - 1,862
   * - weight reads a round
     - 1,600
     - ``80 P``; the workload read 88,037 words, 1,600 for each of its 55
       rounds and 37 for its swap
   * - engine deadline, mean window
     - 23,100 cycles
     - 11 x 2,100
   * - longest lone window
     - 88,200 cycles
     - 42 x 2,100, the hand-off rounds beyond a window
   * - backlog over the deadline that the hand-off absorbs
     - 65,100 cycles (31 intervals)
     - 88,200 - 23,100
   * - further backlog that the history absorbs
     - 537,600 cycles (0.38 ms)
     - 256 x 2,100
   * - full history drained
     - 2,003 intervals (3.0 ms)
     - 256 x 1,862 / 238
   * - synthesized cells, registers
     - 79,899, 19,683
     - synthesis of the derivative's RTL (``make d48-synth``)

The round is the pre-decoder chapter's formula at ``S = 6`` (section Round
cycles), which the schedule model computes. The bench measured it on the
``cistus48`` RTL as the spacing of the X flip packets of the workload. The
engines took 1,443 cycles a round over the same run, so the pre-decoder set
the pace there, and it keeps 11.3% of each interval to work off a backlog.

Once the hand-off is full, the pre-decoder stops and the history fills by one
round an interval until ``syn_ready`` falls. When the engines have caught up,
the pre-decoder works off ``2,100 / 1,862`` rounds an interval while one
arrives, so the history shrinks by ``238 / 1,862`` of a round an interval.
A full history of 256 rounds drains in

    256 x 1,862 / 238 = 2,003 intervals = 3.0 ms

This holds while the engines' mean window stays under 11 x 1,862 = 20,482
cycles. Above that they set the pace, and the drain takes longer.

The union-find chapter (section Deadline) derives the deadline and gives the
sustained runs at 1.5 us. Their mean windows, from ``make deadline
LEVEL=cistus48`` on 7,500 rounds:

.. list-table::
   :header-rows: 1

   * - stream
     - mean window, X and Z
     - ``syn_ready``
   * - 0.5%, no flips
     - 3,774, 3,849
     - never fell
   * - 1%, no flips
     - 6,327, 6,440
     - never fell
   * - 2%, no flips
     - 12,230, 12,395
     - never fell
   * - 3%, no flips
     - 18,488, 18,576
     - never fell
   * - 4%, no flips
     - 23,437, 23,623
     - never fell, history peak 160 rounds
   * - 5%, no flips
     - 26,782, 27,066
     - fell, first after about 2,130 rounds
   * - 0.5%, test network
     - 5,492, 7,154
     - never fell
   * - 1%, test network
     - 7,835, 9,192
     - never fell
   * - 1%, test network of another seed
     - 23,197, 21,322
     - never fell, history peak 66 rounds

With every detection event left to the engines, ``cistus48`` keeps real time
up to a 3% error rate, where the mean window is 80% of the deadline. Near 4%
the mean reaches the deadline. The backlog then grows slowly enough for the
history to hold it through a 7,500-round run, and at 5% ``syn_ready`` falls.

The derivative synthesizes to 79,899 cells with 19,683 registers, 21% fewer
cells than the 101,726 of the same RTL at 10 sites (run ``eco-2``). The requirements expect
about 38% fewer cells at 48 lanes than at the planned 96. Four sites fewer
save about 5,700 cells each, while the 61,000 or so cells that do not scale
with the site count stay (section Size), so the derivative sheds about a
fifth of the block.
