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

``core_rst_n`` is not timed against the clock. ``syn_ready``, ``cor_valid`` and
``cor_data`` are driven straight from registers, so they change only just
after a rising edge of ``core_clk``.

Handshake
---------

A packet moves at a rising edge of ``core_clk`` at which both valid and ready
are high. Either side may raise or drop its own signal at any edge. The block
keeps ``cor_valid`` high and ``cor_data`` unchanged until the packet is taken.
The sender on the syndrome port may withdraw an offered packet, because the
block only looks at ``syn_data`` in a cycle where it takes it.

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
  pre-decoder has finished every round before ``w``, which does not need round
  ``w`` to have arrived.
* From an accepted swap until it takes effect, the swap is pending. A config
  or swap packet that reaches the head of the skid buffer while a swap is
  pending waits there, and every packet behind it waits with it (a round
  too). Rounds ahead of it are taken as usual, and the pending swap always
  completes with the rounds already taken, so the port does not hang.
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

================================================= ==============================
requests                                          outcome
================================================= ==============================
two config writes to one word                     the later one wins
config write while a swap is pending              waits until the swap is done
swap while another swap is pending                waits until the first is done
swap on a bank with an unwritten word             refused, status bit 0 low
reserved packet                                   taken and ignored
config write to word 117 to 127                   taken and ignored
history write and read in one cycle               the read goes first, the round
                                                  is written one cycle later
round while 256 rounds wait for the pre-decoder   waits, ``syn_ready`` falls
                                                  once the skid buffer is full
long ``cor_ready`` low                            every unit behind it stalls in
                                                  turn and ``syn_ready`` falls;
                                                  nothing is lost
reset during a transfer                           the transfer is lost
================================================= ==============================

Reset
-----

``core_rst_n`` passes two synchronizer stages, so the block sees it two edges
late. In what follows, edge A is the first rising edge of ``core_clk`` that
samples ``core_rst_n`` low, and edge B the first that samples it high again.

* ``syn_ready`` and ``cor_valid`` are low from edge A+2 until the release.
  A packet that moves at edge A, A+1 or A+2 is lost on the syndrome port. On
  the correction port it is a packet from before the reset, and the receiver
  may drop it.
* The internal reset is high from edge A+1 to edge B+1. Every register is
  cleared, and every clock gate is held open while reset is high, so the skid
  buffers and all other state empty.
* ``syn_ready`` rises at edge B+2, so the first packet can be taken at edge
  B+3. ``cor_valid`` stays low until the first packet of the new run.
* The first packet may be of any type. A swap before the shadow bank is
  filled is refused, as at any other time.
* The SRAM contents are not cleared, but no word is read before it is
  written again after reset.
* ``core_rst_n`` must stay low for at least 16 cycles.

After reset every count starts again at zero: rounds, windows, maps and the
active bank. The model and a testbench must therefore start a new run at each
reset, with all earlier packets discarded.
