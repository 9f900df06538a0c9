Pre-decoder
===========

The pre-decoder runs the three-layer network of the Unit contract (section
Network) once per round, on the events of the round and of the two rounds
before it. It is output stationary: lane ``(s, c)`` accumulates output channel
``c`` of the ``s``-th site of a pass, and a pass covers the next ``LANE_SITES``
sites (``S``) in site order. There are ``8 S`` lanes, 80 at the built size.

The unit contains the sequencer, the weight store (two weight banks, the
layer-1 weight registers and the bias and shift registers), the round event
registers, the lane array, the operand window, the shared requantizer, the
layer-3 partial-sum buffer and the two activation banks. All four banks are
``sram_128x64``.

Site chain
----------

Each cycle the sequencer sends a token into site 0. A token holds the layer,
the step within the pass, first and last flags, the weight word for that step
and the plaquette coordinates of the site it will reach. Every site registers
the token and hands it to the next site one cycle later, and it advances the
coordinates to the next stabilizer on the way. Site ``k`` therefore sees the
same step sequence ``k`` cycles after site 0, with its own coordinates, and
the sites of a pass finish one cycle apart. Site coordinates past site 119 are
marked invalid, and such a site never produces a result.

The operand of a step depends on the layer:

* Layer 1 reads three event bits, one per round age, of the neighbour
  ``(y+dy, x+dx)``. The event registers hold rounds ``r``, ``r-1`` and
  ``r-2`` as 144-bit plaquette grids. The token carries the three layer-1
  weight words of the spatial tap, and the lane adds the weights of the set
  bits in its multiplier tree.
* Layer 2 reads byte ``k`` of the neighbour word of tap ``(dy, dx)``. A site
  loads the whole neighbour word from a window port at ``k = 0`` and shifts
  one byte out per cycle.
* Layer 3 reads byte ``k`` of the site's own layer-2 word, loaded from the
  layer-2 bank in the same way.

Steps are numbered as the weight addresses: ``t`` in layer 1 is the spatial
tap ``3 (dy+1) + (dx+1)``, ``j = 8 t + k`` in layer 2 and ``k`` in layer 3.

Schedule
--------

A layer is a run of ``P = ceil(120 / S)`` passes of equal length, followed by
a drain. All times below are counted in cycles from the first cycle of the
layer (``m = 0``). Pass ``n`` starts at site 0 at ``T(n) = 3 + n L``, where
``L`` is the pass length. Step ``i`` of pass ``n`` reaches site ``k`` at
``T(n) + i + k``.

======  ==============  ============================================
layer   pass length L   steps
======  ==============  ============================================
1       ``max(9, S)``   9 taps; cycles 9 to ``L-1`` carry no step
2       72              72 weight words, 27 to 98
3       ``max(8, S)``   8 weight words, 99 to 106
======  ==============  ============================================

The port use of each bank is fixed by these times. An address register drives
each bank, and every read word is registered before it is used.

=================  ==========================================================
bank port          use
=================  ==========================================================
weight bank        layer 2 and 3: address of step ``i`` of pass ``n`` at
                   ``T(n) + i - 2``; the word enters site 0 at ``T(n) + i``.
                   Layer 1 reads no bank. Idle otherwise, apart from
                   configuration writes to the shadow bank.
layer-1 bank       layer 1: write of site ``s`` once per site, six cycles
                   after its last operand read. Layer 2: window fill reads,
                   one word a cycle.
layer-2 bank       layer 2: write of site ``s`` as above. Layer 3: read of
                   site ``k`` of pass ``n`` at ``T(n) + k - 2``.
=================  ==========================================================

Note that the writes of one layer are one word a cycle at most, because sites
finish one cycle apart and a pass is never shorter than ``S`` cycles. This is
why layers 1 and 3 take ``max(9, S)`` and ``max(8, S)`` cycles a pass.

Operand window
--------------

The window holds layer-1 words as a ring of six plaquette rows of 12 columns
(72 words). Row ``y`` lives in ring row ``y mod 6``. Activations are never
negative after ReLU, so bit 7 of every byte is zero. The window and its port
registers store seven bits a byte (56 bits a word) and put the zeros back on
the way to the sites. Every word has its own clock gate, so a fill write needs
no select in front of the flops. A read outside the grid, or at a plaquette
that is no stabilizer, gives zero. The fill writes a zero
word for every non-stabilizer column, so every row takes 12 fill cycles.

* Before pass 0, the fill writes rows 0 to 2. This prefill takes 36 cycles
  and layer 2 starts right after it.
* During pass ``n``, from ``T(n) + S`` on, the fill adds every row up to one
  past the last row of pass ``n + 1``. The start is late enough that the last
  sites of pass ``n - 1`` have read their last words (``T(n) + S - 10``).
* The fill address is issued at cycle ``a`` and the window written at
  ``a + 2``. At most two new rows are needed per pass for every legal ``S``,
  so the fill ends by ``T(n) + S + 25``, well before pass ``n + 1`` reads at
  ``T(n) + 71``.

Six ring rows are enough for every ``S`` from 6 to 16: the rows read by pass
``n`` and those filled for pass ``n + 1`` never span more than six rows.

There are ``ceil(S / 8)`` window ports. Port ``p`` serves sites ``8p`` to
``8p + 7``, whose ``k = 0`` cycles never coincide. The sequencer computes the
ring row and column of the word for the site that port ``p`` serves, both
one-hot, two cycles ahead. The port registers the selected word one cycle
ahead, and the site loads it at its own ``k = 0`` cycle. In layer 3 both port
registers take the layer-2 bank output instead.

Layer 3 and the partial-sum buffer
----------------------------------

Lane ``(s, c)`` of a layer-3 pass produces the INT24 partial sum of output
``c = 2 p + f`` of site ``s``, that is of flip ``f`` of the qubit at corner
``p``. The partial-sum buffer adds these partials per qubit before any
requantization, so each output is requantized once, as the contract requires.

The buffer holds two data-qubit rows (``2 x 11 x 2`` INT24 entries). Qubit row
``i`` lives in slot ``i mod 2`` and collects from plaquette rows ``i`` and
``i + 1``. Corner ``2h + d`` of plaquette ``(y, x)`` is qubit
``(y - 1 + h, x - 1 + d)``. Sites arrive one a cycle at most, so eight shared
adders serve all entries. Each adder reads its target entry, adds the partial
and writes the entry back through a clock gate per column. Partials for qubits
outside the grid are dropped.

When the first site of plaquette row ``y`` arrives, slot ``y mod 2`` starts
to collect qubit row ``y``. The slot keeps its old sums, so a flag per entry
records whether it was written since. An entry without the flag, and every
entry of the new row in the row's first cycle, is read as zero. The flags are
reset, the entries are not.

A qubit is sent to the requantizer by the site that adds its last partial,
straight from the adders, one cycle after the site arrives. Since sites come
in site order, site ``(y, x)`` is the last contributor of these qubits:

* qubit ``(y - 1, x - 1)``, always;
* qubit ``(y - 1, x)`` when ``(y, x + 1)`` is no stabilizer, which is the
  last site of an odd row and every site of row 11;
* qubit ``(10, 10)`` for site ``(10, 11)``.

A site therefore completes at most two qubits, four outputs, and every one of
the 121 qubits is completed by exactly one site. The drain register holds the
two sums of each qubit, its index and a presence flag, and the round ends with
the two qubits of site ``(11, 9)``.

Lane pipeline
-------------

Times are counted from the cycle ``R`` in which an output's last operand is
read into its ``op_`` register.

=======  =====  ============================================================
stage    cycle  work
=======  =====  ============================================================
read     R      operand select (event grid, port word or shifted byte),
                Booth recoding
OP       R+1    weight words and Booth digits in ``op_`` registers, one digit
                copy per lane
MUL1     R+2    four Booth partial products reduced to a sum and a carry
                vector by two carry-save levels; in layer 1 the masked
                weights of rounds ``r``, ``r-1`` and ``r-2``, unshifted
MUL2     R+3    one parallel-prefix add of the two vectors, the product
                (INT16)
ACC      R+4    INT24 accumulator, wrapping, a single-cycle loop through a
                parallel-prefix adder; the result is held here
RQ1      R+5    finishing site selected, bias added (INT24, wrapping); the
                sticky and overflow masks decoded from the layer's shift
WR       R+6    right shift, half and sticky bits, round half to even,
                saturation and ReLU; the word is written
=======  =====  ============================================================

A negative Booth digit inverts its partial product, and its missing one goes
into a free low bit of the next partial product (bits 0, 2 and 4), so MUL1
adds no constant. Outside layer 1 the weight store sends
the step's word three times along the chain, so partials 1 and 2 take weight
words 1 and 2 in every layer and need no select. The top Booth digit is never
negative, because the operand byte is at most 127.

Broadcast registers are copied so that no copy drives more than 24 sinks,
counted at the bit level after synthesis. The block synthesis keeps every
copy.

=====================  ==============================  =========================
register               copies                          each copy drives
=====================  ==============================  =========================
``op_digits``          one per lane                    its lane's partial
                                                       products
``op_layer1``          four per lane                   one byte of term 1 or 2
``mul2_first``         four per lane                   6 accumulator bits
``done_lanes``         two per lane                    12 bits of the site
                                                       select
``psb_target``         one per adder row and slot      22 entry writes
``psb_read``           one per adder and slot          11 entry reads
``psb_column_read``    a copy of ``psb_column_hot``    the entry reads
``psb_high``           four per slot, column and flip  6 entry input bits
``psb_second_high``    four per flip                   6 drain bits
``drain_select``       four per RQ1 select             6 operand or bias bits
``b_step_copy``        24, of the tap bits             8 bits of the site 0
                                                       word select
``read_bank``          16                              4 bits of the bank read
                                                       select
``mul2_sign_copy``     one per lane, of the sign bit   accumulator bits 23 to
                                                       20
``fill_data``          four                            18 window words
``data_zero``          four per ``fill_data`` copy     14 bits of the copy
``port_from_bank``     14 per port                     4 bits of the port
                                                       register
port ``load``          two per port                    28 bits of the port
                                                       register
``fill_row``           one                             the fill address
``rq1_shift``          three per output                8 bits of every shifter
                                                       stage
=====================  ==============================  =========================

The requantizer's shifter is written out as five stages on the value and a
guard bit, which ends as the half bit. Written as one shift per quotient
byte, it gave each byte a shifter of its own, whose first stage is far wider
than the byte. A negative value always ends as zero after ReLU, so the
shifter takes bits 22 to 0 with zero fill and the sign only forces the
result. The sticky bit and the flag for a quotient above 127 are masks on the
value, decoded from the shift in RQ1, so both are formed beside the shifter
rather than after it. The window ports take the ring row and column of their
word one-hot, so no register feeds a slot decoder.

In layer 3 the selected partials go to the partial-sum buffer instead of RQ1.
The buffer adds them at ``R + 5`` and holds a completed qubit in its drain
register at ``R + 6``. RQ1 follows at ``R + 7``, and the flip register holds
the result at ``R + 8``.

The stage-balance report (``scripts/report_stage_balance.tcl``) measures
nine stages: the six above and layer 3's buffer input (PSB, ``R + 5``),
entries and drain (SUM, ``R + 6``) and flip registers (FLIP, ``R + 8``). It
fails unless every flip-flop of the lane array, the partial-sum buffer and
the requantizer falls in exactly one of them.

===========  =======  =====
output       latency  limit
===========  =======  =====
layers 1, 2  6        10
layer 3      8        10
===========  =======  =====

An assertion in the requantizer checks every written word and every flip. It
compares an 8-bit cycle stamp taken at the last read with the stamp at the
write, which counts a flip as written in the cycle after its register is
loaded. Any latency up to 255 cycles is seen without wrapping.

Every stage is a register to register path. At 714 ps the logic and wire
budget of a stage is about 560 ps, after 21 ps of clock uncertainty, about
70 ps of clock-to-output and 15 ps of setup at SS, and 50 ps for skew. The
paths that need care are:

* the window port, a 72-to-1 word select feeding eight sites;
* the weight broadcast from a site register to its eight lanes and to the next
  site;
* the RQ1 select of one site out of ``S``, in front of a 24-bit adder;
* the accumulate loop, which synthesis built as a ripple chain from a plain
  sum, so it is written as a parallel-prefix adder;
* the bank reads, whose 240 ps clock-to-output (218 ps with a 10% derate)
  leave about 400 ps before the first register.

Round cycles
------------

The sequencer leaves idle in one cycle. A layer lasts ``P L + 3`` cycles of
tokens plus ``S + 6`` cycles of drain, so that its last write is done before
the next layer reads that bank. Layer 3 ends when the last flip is loaded,
seven cycles after the last read of site 119 of the last pass, which is at
``10 + (P - 1) L3 + k`` with ``k = 119 - (P - 1) S``.

::

    round = 1 + (P L1 + S + 9) + 36 + (72 P + S + 9)
              + (10 + (P - 1) L3 + k + 8)

====  =====  ==  =======  ====  =======  =======  =====
S     lanes  P   layer 1  fill  layer 2  layer 3  round
====  =====  ==  =======  ====  =======  =======  =====
6     48     20  195      36    1,455    175      1,862
12    96     10  141      36    741      137      1,056
16    128    8   153      36    601      137      928
====  =====  ==  =======  ====  =======  =======  =====

Both bounds are met: 1,862 cycles against 2,100 at 48 lanes and 1,056 against
1,400 at 96 lanes. The reference schedule model computes the same figures.
The next round's events are fetched during the current round, so the
history's latency is hidden.

Rounds, swaps and results
-------------------------

The event registers shift at the start of a round (``r-2`` takes ``r-1``,
``r-1`` takes ``r``) and take the prefetched round. They are cleared by reset,
so rounds before the first read count as zero.

A swap is served when the sequencer is idle and its next round number equals
``swap_round``. The active bank flips, the 27 layer-1 words, the biases and
the shifts (words 0 to 26 and 107 to 116) are read from the new bank into
registers, and ``swap_done`` pulses. The interface, section Configuration
and swap, gives how long this holds the syndrome port. Flips are forced
to zero until the first swap after reset, and until then the sequencer issues
no weight-bank reads, so a bank that was never written is never read. After
reset bank 0 is active, so the first configuration is expected in bank 1.

A request is ignored in the cycle in which ``swap_done`` pulses, so a
``swap_request`` that is still high then does not start a second swap.

The flips, the round number and the round's events are held on the result
interface until ``result_ready``. The next round runs meanwhile and only waits
before layer 3 if the result is still held.

Reset
-----

The unit's assertions are armed by a check flag that starts clear in
simulation and is set by the first reset. From a random two-state start the
synchronized reset is itself random for two clock edges, and the assertions
in the lane array, requantizer and activation store then fired on random
state at the first edge (seeds 7, 8 and 9 of nine seeds of the top-level
bench). With the flag, nine seeds including those three pass. The flag feeds only assertions, so
synthesis drops it, and it does not change a run that begins in reset.

Control registers take the synchronous reset: valids, counters, state, slot
and coordinate tags, the layer flags, the active bank, the round events, the
partial-sum flags and the flip registers. Datapath registers carry no reset
and are each clocked through a gate whose enable marks a real write. Every one
is written before it is used after reset, as listed below.

=================================  ==========================================
bank                               first use after reset
=================================  ==========================================
site weight words and digits       loaded as the token enters the site
site operand bytes                 loaded at the first step of a word
``mul1_``, ``mul2_`` data          loaded from the stage before, under its
                                   valid
``acc_value``                      loaded on the first step of a pass
site result tags                   loaded with the last step, read with
                                   ``done``
window words and fill word         filled before the first port read
port registers                     loaded before the site reads them
partial-sum input and entries      read only under the entry flags
partial-sum drain sums and stamp   loaded with a completed qubit, read
                                   under ``drain_valid``
requantizer data and stamps        loaded under the stage valid
layer-1 words, biases, shifts      loaded by the first swap
site-0 weight word                 loaded a cycle before it enters site 0
=================================  ==========================================

The layer-1 words, biases and shifts are read before the first swap, as are
the unwritten weight banks. Their values are unknown in four-state simulation
and arbitrary in silicon, and they reach only activations and flips. Flips are
forced to zero until the first swap, so no output depends on them. No
unknown value reaches a valid, a select or a clock-gate enable. The unit bench
passes in the four-state simulator, which starts every register unknown.

Ports
-----

========================  =====  =========================================
port                      dir    use
========================  =====  =========================================
``clk``                   in     core clock
``reset``                 in     synchronous, active high
``scan_en``               in     clock gate test enable
``hist_available``        in     a round is waiting in the history
``hist_read``             out    pulse, read the next round
``hist_valid``            in     pulse, the round's words
``hist_x[59:0]``          in     X events by X index
``hist_z[59:0]``          in     Z events by Z index
``cfg_write``             in     pulse, write a configuration word
``cfg_bank``              in     physical bank written
``cfg_address[6:0]``      in     word address
``cfg_data[63:0]``        in     word data
``swap_request``          in     level, held until ``swap_done``
``swap_round[15:0]``      in     first round of the new bank
``swap_done``             out    pulse, the new bank is active
``result_valid``          out    a round's result is held
``result_ready``          in     the result is taken
``result_round[15:0]``    out    round number from reset
``result_x_events``       out    the round's X events (60 bits)
``result_z_events``       out    the round's Z events (60 bits)
``result_x_flips``        out    X flips by qubit (121 bits)
``result_z_flips``        out    Z flips by qubit (121 bits)
========================  =====  =========================================

Verification
------------

The unit bench drives random configurations and events over 26 rounds and
compares every flip mask, round number and event word with the reference
network model. Seven swaps are taken on the way, three of them with round
``w`` held back until ``swap_done``. The bench adds the cases that stress
requantization: four layer-3 partials of +1 at shift 1, partials of +300 and
-200 at shift 0, exact halves, shifts 0 and 31, saturation at both ends and a
bias that wraps the accumulator. It measures the steady-state round and fails
if it differs from the schedule model given as a plusarg. A ``+stall`` run
holds each result for about 800 cycles, so that layer 3 waits for the result
interface.

==========  ==============  ============  =====================================
S           rounds checked  round cycles  result
==========  ==============  ============  =====================================
6           26              1,862         pass, equal to the schedule model
10          26              1,196         pass, equal to the schedule model
12          26              1,056         pass, equal to the schedule model
12 stalled  26              not measured  pass
16          26              928           pass, equal to the schedule model
==========  ==============  ============  =====================================

Every size also passes in the four-state simulator, which starts every
register unknown. The bench compares with four-state inequality, so an unknown
flip, round number or event bit fails. The latency assertion was seen to fail
when its limit was lowered to six, and the bench was seen to fail on one wrong
expected bit and on a wrong round-cycle figure. In the four-state simulator it
failed on a partial-sum buffer that ignored its written flags (24 of 26 rounds
wrong). Three faults that leave registers unknown were not caught: a window
that skips its zero writes (those words are only read under the port zero
flag), a buffer ``final_drain`` without reset (it is defined at the first
clock edge after reset) and event registers without reset. The last one breaks
the rule that rounds before the first read count as zero, but the bench's
first swap comes after two rounds, so those flips are forced to zero.

Size and timing
---------------

We synthesize at SS with LVT cells, without placement. The figures below are
for the unit at ``S = 12`` and for each part synthesized alone. The clock of
714 ps is met by an estimate of 3 ps. The worst path runs from a site's
``mul1_layer1`` register into the MUL2 adder of its lanes. These figures
predate the carry-save MUL1 below.

After placement of the whole block at 10 sites (SS, 5% derates, 21 ps of
clock uncertainty, ideal clocks), the unit's worst paths changed as follows.

=====================  ===========================  ========  =======
part                   path before                  before    after
=====================  ===========================  ========  =======
lanes                  ``op_digits`` to MUL1        -149 ps   +15 ps
window sequencer       ``layer_cycle`` to index     -69 ps    +41 ps
requantizer            ``done`` to ``rq1_value``    -54 ps    +22 ps
partial-sum buffer                                  -15 ps    +39 ps
sequencer                                           -10 ps    +26 ps
operand window                                      -2 ps     +52 ps
=====================  ===========================  ========  =======

The lanes' worst path was then the MUL2 add of the sum and carry vectors,
about 590 ps for 16 bits, which now uses the accumulator's prefix adder. The
accumulator loop no longer appears among the worst paths. The sequencer was
not changed, and its gain comes from the new placement.

===================  ===============  ==============  =========
part                 cells, first     cells, now      registers
===================  ===============  ==============  =========
pre-decoder          115,628          90,362          19,001
one lane site        5,964            4,674           809
operand window       16,258           10,071          4,217
partial-sum buffer   10,977           8,337           1,302
requantizer          5,244            3,962           602
===================  ===============  ==============  =========

The site was 5,868 cells when first synthesized alone; the 5,964 above is its
share of the first unit run. The gains come from these changes:

* Datapath registers have no reset (see Reset). 17,437 of the 19,001 flops
  now have none, which removes a gate in front of each.
* The window stores seven bits a byte and gives every word its own clock
  gate, so its 4,032 word flops have no select in front of them.
* The partial-sum buffer uses eight shared adders instead of 44, and drains a
  slot directly instead of through a copy of it.
* The requantizer kept 10 bits per output between its last two stages
  instead of 25. It now has two stages (see Stage balance and fanout after
  placement).
* The lanes take partial products by inversion and need no weight select
  outside layer 1.

Each flop costs two cells in this library (a flop with an inverted output and
an inverter), so registers still account for about 40% of the unit. The twelve
lane sites hold 62% of the cells. The unit remains about 32,000 cells above its
share of the block.

Stage balance and fanout after placement
----------------------------------------

We place the whole block at 10 sites with the flow's own settings and run the
stage-balance and fanout reports on the placed DEF. The worst setup slack per
lane stage is given below, before and after the streamed layer-3 drain, the
register copies and the MUL2 prefix adder. The figures before are those of the
placed-design reports run on ``61826d4``, where WR was read from the database
(+186.3 ps from the DEF).

=====  =========  =========
stage  before     after
=====  =========  =========
OP     +18.3 ps   +47.3 ps
MUL1   +86.9 ps   +62.7 ps
MUL2   +16.6 ps   +59.9 ps
ACC    +47.6 ps   +38.6 ps
RQ1    +24.6 ps   +49.9 ps
RQ2    +76.1 ps   +83.3 ps
WR     +162.5 ps  +127.7 ps
=====  =========  =========

The block's worst slack is +37.8 ps (the accumulate loop), with 107,080
cells. The spread is 89.2 ps, within the limit of 107 ps. WR's worst path is no data
path. It runs from the front end's ``swap_round`` to ``wr_address``, and its
slack moved between +112.7 ps and +165.6 ps over three placements of nearly
the same netlist (one of them gave a spread of 125.2 ps). The WR data path was
not changed, and it would need about 200 ps more logic to set WR's worst
slack, so the stage balance still depends on the placement.

Registers of the pre-decoder that drive more than 24 sinks went from 349 to
135. A select counts about two sinks a bit (both polarities), and synthesis
at times ties one select to two or three inputs of a cell, which is why each
copy above drives at most 8 bits of a select. A second round of copies then
took the count to none:

==========================================  ==========  ==========
register                                    sinks then  sinks now
==========================================  ==========  ==========
sequencer ``b_step`` (tap)                  134         17
weight store ``read_bank``                  131         12
window ``fill_data``                        72          18
window sequencer ``port_from_bank``         70          17
window ``data_zero``                        56          14
requantizer ``rq1_shift``                   32          18
lane ``mul2_product`` sign bit              29          16
==========================================  ==========  ==========

The figures are the most sinks of any copy after placement. The block then
has 103,308 cells and 24,162 registers after synthesis, against 101,916 and
23,637 before, and the placement's worst slack is +31.6 ps. The most loaded
register of the pre-decoder is a lane site's ``done_lanes`` copy at 24 sinks.
The stage spread is 101.2 ps, with WR at +132.2 ps on its ``round_count`` to
``wr_address`` path, so the balance still depends on the placement.

We placed the frozen RTL with two more seeds of the global placer (run
``checks-2``). The spread was 93.9 ps with the default seed, 111.9 ps with
seed 2 and 104.9 ps with seed 3, so the limit was missed on one of the three.
WR was the top of the spread every time, at +140.6 to +159.2 ps, on a path
from the swap compare or the sequencer state through the address restart into
``wr_address``. The WR data path, saturation and ReLU on the values held by
RQ2, had +435.1 ps on the default seed.

The requantizer's logic, about 1,180 ps after clock-to-output on the default
seed (RQ1 540 ps, RQ2 495 ps, WR 145 ps), cannot fill three stages. A stage
within 107 ps of the lane stages, whose worst is at +40 to +47 ps, must end no
earlier than about 515 ps, which needs about 1,350 ps of logic for three. The
three-stage trials of ``checks-2`` all missed the limit, with spreads of 113.3
to 252.3 ps.

The requantizer therefore has two stages (run ``checks-3``):

* RQ1 selects the finishing site and adds the bias, as before. The shift of
  the layer is known in the same cycle, so RQ1 also decodes the sticky mask
  (value bits below the half bit) and the overflow mask (value bits that put
  the quotient above 127) into registers, away from the adder's path.
* WR shifts the value, forms the half and sticky bits, rounds half to even,
  saturates and applies ReLU, and loads the result straight into ``wr_data``
  or the flip registers. The masks turn the sticky bit and the overflow flag
  into an AND-OR beside the shifter. WR's worst path arrives at 559 to
  567 ps on the three placements below.
* The address restart is registered beside ``wr_address``. The sequencer's
  swap compare and state decode then end in that register, and the path into
  the counter is local.

Both requantizer stages now carry a full stage of logic, and WR's worst path is
its own data path on every seed. The worst setup slack per stage on the
placed database, at SS with ideal clocks:

=======  ==============  ==============  ==============
stage    default seed    seed 2          seed 3
=======  ==============  ==============  ==============
OP       +52.4 ps        +47.2 ps        +43.4 ps
MUL1     +66.7 ps        +86.0 ps        +80.8 ps
MUL2     +50.6 ps        +58.8 ps        +55.4 ps
ACC      +44.6 ps        +48.1 ps        +33.2 ps
RQ1      +55.3 ps        +52.1 ps        +45.0 ps
WR       +97.1 ps        +102.3 ps       +109.7 ps
spread   52.5 ps         55.1 ps         76.5 ps
=======  ==============  ==============  ==============

Each output is written a cycle earlier than before, 6 cycles after its last
read in layers 1 and 2 and 8 in layer 3, and each layer drain is a cycle
shorter (see Round cycles).

Open points
-----------

* The unit is above its planned size. The largest remaining items are the
  lane registers (64 a lane), the 192-bit weight chain in every site, the
  three 144-to-1 event selects of each site (about 550 cells a site) and the
  window's 72-to-1 ports.
* Unit synthesis merges equal registers, so the Booth digit copies and the
  layer flags are counted once a site, and its timing estimate sees one flag
  driving eight lanes. The register policy of the block synthesis keeps the
  copies, which adds about 50 flops a site to the figures above.
* The window's port and fill reads and the layer-1 event select index arrays
  past their ends on paths whose result is masked. Synthesis warns about these
  reads.
* The unit bench covers one reset. Reset in the middle of a round is not
  tested, and no check sees the cleared event history of the first two rounds
  after reset (see Verification). A swap before round 0 would cover it.
