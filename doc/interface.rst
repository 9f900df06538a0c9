Cistus-QEC interface
====================

The block has one clock, one asynchronous reset and two 128-bit streaming
ports. Rounds of detection events and configuration packets enter on the
syndrome port at the west edge, and flips, engine commits and swap status
leave on the correction port at the east edge. Both ports use a valid/ready
handshake. This note gives what a neighbour or a testbench can see at the
pins. The field layouts repeat the unit contract (section "Syndrome port" and
"Correction port"), and where the two ever differ the contract holds.

Ports
-----

============== ========= ====== ========================================
port           direction width  use
============== ========= ====== ========================================
``core_clk``   input     1      clock, 714 ps in mode ``func``
``core_rst_n`` input     1      reset, asynchronous, active low
``syn_valid``  input     1      a syndrome packet is offered
``syn_ready``  output    1      the block takes the offered packet
``syn_data``   input     128    syndrome packet
``cor_valid``  output    1      a correction packet is offered
``cor_ready``  input     1      the receiver takes the offered packet
``cor_data``   output    128    correction packet
``scan_en``    input     1      scan shift, held low in ``func``
``scan_in``    input     16     scan chain inputs
``scan_out``   output    16     scan chain outputs, tied low in the RTL
============== ========= ====== ========================================

Timing is counted from the mean clock arrival at the block's registers. The
budget outside the block is the part of the 714 ps period that the neighbour
uses on its side.

============== ==================== =========================
ports          outside the block    inside the block
============== ==================== =========================
``syn_*``      285 ps, hold 0 ps    429 ps
``cor_*``      320 ps, hold 0 ps    394 ps
``scan_*``     2 ns in ``shift``    not timed in ``func``
============== ==================== =========================

``core_rst_n`` is not timed against the clock. ``cor_data`` is driven straight
from registers, and ``syn_ready`` and ``cor_valid`` from registers through one
gate with the internal reset, which is itself a register, so all three change
only just after a rising edge of ``core_clk``.

Handshake
---------

A packet moves at a rising edge of ``core_clk`` at which both valid and ready
are high. Either side may raise or drop its own signal at any edge. The block
keeps ``cor_valid`` high and ``cor_data`` unchanged until the packet is taken.
The sender on the syndrome port may withdraw an offered packet, because the
block only looks at ``syn_data`` in a cycle where it takes it. The
correction port may leave idle cycles between packets.

The syndrome port takes one packet a cycle while the block keeps up. It sits
behind a two-entry skid buffer, so ``syn_ready`` can come from a register,
and up to two packets are taken after the block stops draining the buffer.

Syndrome packets
----------------

The type is ``syn_data[127:126]``. Bits not named here are ignored.

==== ========= ==========================================================
type packet    fields
==== ========= ==========================================================
0    round     ``[59:0]`` X events by X index, ``[119:60]`` Z events by Z
               index
1    config    ``[63:0]`` word data, ``[70:64]`` word address
2    swap      none
3    reserved  none, taken and ignored
==== ========= ==========================================================

Each event bit is the change of that stabilizer's outcome from the previous
round, and the first round after reset is compared with zero. Rounds are
numbered from 0 at reset in the order taken, with a 16-bit count that wraps.
Config, swap and reserved packets do not count as rounds.

Correction packets
------------------

The kind is ``cor_data[127:125]``. Bits not named here are zero.

==== =================== ====================================================
kind packet              fields
==== =================== ====================================================
0    pre-decoder X flips ``[120:0]`` qubit mask (bit ``q = 11*i + j``),
                         ``[124:121]`` round mod 16
1    pre-decoder Z flips as kind 0
2    X engine commit     ``[120:0]`` Z corrections over the rounds committed,
                         ``[124:121]`` window mod 16
3    Z engine commit     ``[120:0]`` X corrections, as kind 2
4    swap status         ``[0]`` 1 accepted, 0 refused; ``[31:16]`` the round
                         count ``w`` at the swap packet
==== =================== ====================================================

Every round gives exactly one kind 0 and one kind 1 packet, also when no
qubit is flipped. Every engine window gives one commit packet, and every
swap packet one status packet. Within a kind, packets leave in round order
(window order for commits, packet order for status). The order between
kinds is free, and a testbench must not depend on it.

Round ``r`` is committed by window ``k = floor(r / 11)``, which starts only
after round ``11k + 21`` is written, so the last 11 to 21 rounds of a run get
no commit packet; there is no flush.

The status field ``[31:16]`` carries ``w``, the number of rounds taken before
the swap packet, for a refused swap too. For an accepted swap it is the first
round decoded with the new bank.

Configuration and swap
----------------------

The weights are held in two physical banks. After reset bank 0 is the active
bank and bank 1 the shadow bank. Config packets write the shadow bank, and an
accepted swap exchanges the two.

* Each bank has a 117-bit map of the words written to it since reset. Only
  reset clears a map.
* A config packet to word 0 to 116 writes the shadow bank and marks the word.
  Writing a word again replaces it, so the last write wins. A word that is not
  written again keeps the value that bank held before.
* A config packet to word 117 to 127 is taken and ignored, and marks nothing.
* A swap packet is checked against the shadow bank's map. With all 117 words
  marked the swap is accepted. Otherwise it is refused, reported with bit 0
  low, and nothing else changes.
* An accepted swap applies from round ``w``. It takes effect once the
  pre-decoder has finished every round before ``w`` and has copied the new
  bank's layer-1 words, biases and shifts into registers, which does not
  need round ``w`` to have arrived. So even with the lane array idle the
  copy keeps the swap pending for some cycles (the bound on the third packet
  below gives how long it holds the port).
* From an accepted swap until it takes effect, the swap is pending. A config
  or swap packet that reaches the head of the skid buffer while a swap is
  pending waits there, and every packet behind it waits with it (a round
  too). Rounds ahead of it are taken as usual, and the pending swap always
  completes with the rounds already taken, so the port does not hang. A
  reserved packet never waits.
* For a swap that does not itself wait, the third packet behind it (two fit
  in the skid buffer) is taken at most 44 cycles after the later of the swap
  packet and the flip packets of round ``w - 1``. With the lane array idle,
  the later of the two is the swap packet.
* Until the first accepted swap after reset, the pre-decoder applies no flip:
  kind 0 and kind 1 packets carry an empty mask.

A swap packet also waits while the previous status packet has not yet been
handed to the correction output, which can only happen under long
back-pressure on ``cor_ready``.

Registers seen at the ports
---------------------------

These registers decide what the ports show. All are cleared by reset.

======================= ======== ============================================
register                width    seen as
======================= ======== ============================================
rounds taken            16       ``w`` in kind 4; the round of kind 0 and 1
active bank             1        the bank the next accepted swap replaces
written map, per bank   117      whether a swap is accepted
swap pending            1        config and swap packets wait
flips enabled           1        empty flip masks until the first swap
window count, per type  4 seen   ``[124:121]`` of kinds 2 and 3
======================= ======== ============================================

Collisions
----------

Where two requests meet on one address or resource, the outcome is as below.
Packets leave the syndrome port's buffer strictly in the order taken, so a
packet that waits holds every packet behind it. The runs named are those of
the testbench (``+test=NAME``) and the unit benches under ``tests/unit``
(``front_end_tb``, ``handoff_tb``), which run on the RTL only.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - requests
     - outcome
     - shown by
   * - two config writes to one word
     - the later one wins
     - ``config_swap`` (word 5 rewritten behind a swap)
   * - config and round packets back to back
     - one packet is taken a cycle, in order. A round waits only for room in
       the history or for the history's read cycle, a config packet only for
       a pending swap, a swap also for the previous status packet, and each
       holds the packets behind it
     - ``front_end_tb`` (80 packets in 80 cycles, and a held round),
       ``workload``
   * - config write while a swap is pending
     - waits at the head of the buffer until the swap is done
     - ``config_swap``, ``reset_traffic``, ``front_end_tb``
   * - config write to the shadow bank in the cycle a swap completes
     - cannot happen. The swap clears its pending flag and exchanges the banks
       at the edge that ends that cycle, so the waiting config packet is taken
       in the next cycle and written to the new shadow bank, the one that was
       active before
     - ``front_end_tb``, ``config_swap`` (a write right behind a swap)
   * - swap while another swap is pending
     - waits until the first is done, then is checked against the map of the
       new shadow bank
     - ``front_end_tb``, ``config_swap``
   * - swap while rounds before ``w`` are still in the lane array
     - accepted at once and pending. The rounds before ``w`` finish with the
       old bank, the new bank's layer-1 words, biases and shifts are copied,
       and only then does round ``w`` start. Rounds behind the swap packet
       are taken into the history meanwhile. A config or swap packet behind
       it waits, for as long as section Configuration and swap gives
     - ``config_swap`` (swap while the lane array lags)
   * - swap on a bank with an unwritten word
     - refused, status bit 0 low
     - ``config_swap``, ``reset_traffic``
   * - reserved packet
     - taken and ignored
     - ``config_swap``
   * - config write to word 117 to 127
     - taken and ignored
     - ``config_swap``
   * - packet offered in the first cycle after reset ends
     - waits until ``syn_ready`` rises (section Reset) and is then taken, so
       it is not lost
     - ``reset_traffic`` (a round held on the port through the release),
       ``front_end_tb``
   * - history write and read in one cycle
     - the read goes first, the round is written one cycle later
     - ``workload``, ``config_swap``, ``backpressure``
   * - round while 256 rounds wait for the pre-decoder
     - waits, ``syn_ready`` falls once the skid buffer is full
     - ``backpressure``
   * - hand-off write and window load on one ring entry
     - cannot happen. A round is written only while both engines hold fewer
       than 64 rounds from their window base, so the entry written belongs to
       a round that both windows have passed. A load never reads the entry
       being written
     - ``handoff_tb`` (all six engine vector sets, up to 63 rounds held),
       ``overrun``
   * - root store read and write of one node in consecutive cycles
     - the memory has one port and writes its array at the edge, so a read in
       the cycle after a write returns the word written. A node is never
       written in the cycle after it is read, because the engine writes two
       cycles after its read
     - ``handoff_tb`` (312 to 925 such pairs an engine in the dense, busy,
       sparse and disjoint sets)
   * - correction port stalled while a window commits
     - the engine holds its commit and does not move its window base, so the
       hand-off keeps the window's rounds and fills, and the residual unit
       and then the pre-decoder stall behind it. Nothing is lost
     - ``handoff_tb +stall`` (commits refused for 1,500 cycles at a time),
       ``windows``
   * - long ``cor_ready`` low
     - every unit behind it stalls in turn and ``syn_ready`` falls. Nothing
       is lost
     - ``backpressure``, ``config_swap``
   * - two or more correction packets ready in one cycle
     - granted in turn, round robin. The order between kinds is free, and
       each kind keeps its own order
     - ``config_swap``, ``windows``
   * - reset during a transfer
     - the transfer is lost
     - ``reset_traffic``, ``reset_phase``

Reset
-----

``core_rst_n`` passes two synchronizer stages, so the block sees it two edges
late. In what follows, edge A is the first rising edge of ``core_clk`` that
samples ``core_rst_n`` low, and edge B the first that samples it high again.
The internal reset rises just after edge A+1 and falls just after edge B+1,
so the registers take it at edges A+2 to B+1. Both skid buffers gate their
ready and valid outputs with it, so the ports close in the cycle after edge
A+1 and no packet moves while the logic behind a port is in reset.

============== ================= ====================== ==============================
edge           registers         ``syn_ready`` and      a packet that moves at the
                                 ``cor_valid`` after    edge
                                 the edge
============== ================= ====================== ==============================
A              as usual          as usual               is lost (syndrome), or comes
                                                        from before the reset
                                                        (correction)
A+1            as usual          low                    as at edge A
A+2 to B+1     cleared           low                    none moves
B+2            out of reset      ``syn_ready`` high,    none moves
                                 ``cor_valid`` low
B+3 and later  as usual          as usual               belongs to the new run
============== ================= ====================== ==============================

* A syndrome packet taken at edge A or A+1 is lost, because the skid buffer
  and the front end are cleared at edge A+2. A correction packet delivered at
  edge A or A+1 is a packet from before the reset, and the receiver may drop
  it.
* Every register is cleared, and every clock gate is held open while the
  internal reset is high, so the skid buffers and all other state empty.
* The first packet can be taken at edge B+3. A sender that holds
  ``syn_valid`` high through the reset has its packet taken there, and it is
  the first packet of the new run even when the port also took it at edge A
  or A+1. ``cor_valid`` stays low until the first packet of the new run.
* The first packet may be of any type. A swap before the shadow bank is
  filled is refused, as at any other time.
* The SRAM contents are not cleared, but no word is read before it is
  written again after reset.
* ``core_rst_n`` must stay low for at least 16 cycles.

After reset every count starts again at zero: rounds, windows, maps and the
active bank. The model and a testbench must therefore start a new run at each
reset that holds only the packets taken from edge B+3 on, with all earlier
expected packets discarded.
