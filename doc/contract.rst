Unit contract
=============

This note fixes the names, formats and unit boundaries that every unit, the
model and the testbench share. The unit documents (``network.rst``,
``union_find.rst``, ``interface.rst``) refine it and must not contradict it.

Fixed names
-----------

==========================  ==========================================
item                        name
==========================  ==========================================
level, top module           ``cistus``
clock port, SDC clock       ``core_clk``
reset                       ``core_rst_n``, asynchronous, active low
modes                       ``func`` (714 ps), ``shift`` (10 ns)
syndrome port (west)        ``syn_valid``, ``syn_ready``, ``syn_data[127:0]``
correction port (east)      ``cor_valid``, ``cor_ready``, ``cor_data[127:0]``
scan (south)                ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
sizing parameter            ``LANE_SITES`` (sites per pass, 6 to 16, built at 10)
throughput figure           the bench prints ``FIGURE round_cycles N``
==========================  ==========================================

``scan_out`` is tied low in the RTL. The chains are stitched after placement.

Clock, reset and gating
-----------------------

* One clock. Every register is rising-edge. Every control register (valids,
  counters, state, maps, flags, and any register whose value can reach an
  output or a decision before it is written after reset) has a synchronous
  reset from the internal active-high ``reset`` (output of ``reset_sync``).
  Datapath registers that are always written before they are used after reset
  carry no reset, to save area. No register has an asynchronous reset.
* ``reset_sync`` synchronizes both edges of ``core_rst_n`` with two stages.
  The minimum ``core_rst_n`` low time is 16 cycles.
* Every register bank is clocked through ``clock_gate`` (ports ``clk``,
  ``enable``, ``test_enable``, ``reset``, ``gated_clk``). The wrapper ORs
  ``reset`` into ``enable`` and drives the kit's ICG with ``test_enable`` on SE;
  ``test_enable`` is ``scan_en``. A bank that loads every cycle still has its
  gate, with its stage valid as the enable.
* SRAMs stand behind wrappers: ``sram_128x64`` (fakeram7_128x64),
  ``sram_256x64`` (fakeram_256x64), ``sram_2048x39`` (fakeram7_2048x39),
  ``regfile_64x64`` (fakeregfile_64x64). Each wrapper has a one-cycle read
  latency and takes ``clk`` directly (macros hang on the ungated tree).

Surface-code geometry
---------------------

* Data qubits ``(i, j)``, ``0 <= i, j <= 10``, index ``q = 11*i + j``
  (0 to 120).
* Plaquettes ``(y, x)``, ``0 <= y, x <= 11``. Plaquette ``(y, x)`` touches the
  data qubits ``(y-1, x-1)``, ``(y-1, x)``, ``(y, x-1)``, ``(y, x)`` that exist;
  these are its corners ``p = 0, 1, 2, 3`` in that order.
* A plaquette is X type when ``y + x`` is even and Z type when odd. It is a
  stabilizer when it is interior (``1 <= y, x <= 10``), or on the north or
  south edge (``y = 0`` or ``y = 11``, ``1 <= x <= 10``) and X type, or on the
  west or east edge (``x = 0`` or ``x = 11``, ``1 <= y <= 10``) and Z type.
  That gives 60 X and 60 Z stabilizers.
* Site order, X order and Z order are all row-major over the stabilizer
  plaquettes: site index ``s`` (0 to 119) counts every stabilizer, X index and Z
  index count only their own type.
* An X flip on qubit ``q`` toggles the Z stabilizers that touch ``q``. A Z flip
  toggles the X stabilizers that touch ``q``.

Syndrome port
-------------

The aggregator sends detection events: each bit is the change of that
stabilizer's measurement from the previous round (the first round after reset
is compared with zero). Type field ``syn_data[127:126]``:

======  ==========  =====================================================
type    packet      fields
======  ==========  =====================================================
0       round       ``[59:0]`` X events by X index, ``[119:60]`` Z events
1       config      ``[63:0]`` word data, ``[70:64]`` word address
2       swap        none
3       reserved    accepted and ignored
======  ==========  =====================================================

A config write to an address from 117 to 127 is accepted and ignored.

Configuration words
-------------------

Weights are INT8, byte ``c`` of a word at bits ``[8c+7:8c]``.

==============  ==========================================================
address         content
==============  ==========================================================
0 to 26         layer 1, word ``9*t + 3*(dy+1) + (dx+1)``; ``t`` is the
                round age (0 newest), ``dy, dx`` in -1..1; byte ``c`` is the
                weight of output channel ``c``
27 to 98        layer 2, word ``27 + 8*(3*(dy+1) + (dx+1)) + k``; ``k`` is
                the input channel; byte ``c`` is output channel ``c``
99 to 106       layer 3, word ``99 + k``; byte ``c = 2*p + f`` is the weight
                from channel ``k`` to corner ``p``, flip ``f`` (0 X, 1 Z)
107 to 115      biases, INT24 at ``[23:0]`` and ``[55:32]``, in the order
                layer 1 channels 0 to 7, layer 2 channels 0 to 7, layer 3 X,
                layer 3 Z (word 107 holds layer 1 channels 0 and 1)
116             shifts, 5 bits each: ``[4:0]`` layer 1, ``[12:8]`` layer 2,
                ``[20:16]`` layer 3
==============  ==========================================================

Other bits of words 107 to 116 are ignored.

Network
-------

For round ``r`` with events ``e(y, x, r)`` (0 off the stabilizers, outside the
grid and for rounds before the first):

* Layer 1, channel ``c`` at site ``(y, x)``:
  ``a1 = act(sum_{t,dy,dx} W1[t,dy,dx][c] * e(y+dy, x+dx, r-t) + B1[c], S1)``
* Layer 2: ``a2 = act(sum_{dy,dx,k} W2[dy,dx,k][c] * a1[k](y+dy, x+dx) + B2[c], S2)``
  with ``a1`` zero off the stabilizers.
* Layer 3, qubit ``q``, flip ``f``:
  ``o = requant(sum over stabilizer sites s touching q, at corner p, of
  sum_k W3[k][2p+f] * a2[k](s) + B3[f], S3)``; the flip is applied when
  ``o > 0``.
* ``requant(v, S)``: ``v`` wraps to INT24; arithmetic right shift by ``S``
  with round half to even; saturate to -128..127. ``act`` is ``requant``
  followed by ReLU.
* Until the first accepted swap after reset, no flip is applied.

Correction port
---------------

Kind field ``cor_data[127:125]``:

=====  ===================  ================================================
kind   packet               fields
=====  ===================  ================================================
0      pre-decoder X flips  ``[120:0]`` qubit mask, ``[124:121]`` round mod 16
1      pre-decoder Z flips  as kind 0
2      X engine commit      ``[120:0]`` Z corrections over the committed
                            rounds, ``[124:121]`` window mod 16
3      Z engine commit      ``[120:0]`` X corrections, as kind 2
4      swap status          ``[0]`` 1 accepted, 0 refused; ``[31:16]`` the
                            round from which the new bank applies (accepted)
=====  ===================  ================================================

Every round gives one kind 0 and one kind 1 packet, also when empty, and every
engine window one commit packet. Within a kind, packets leave in round order;
the order between kinds is free.

Swap and configuration rules
----------------------------

* Bank 0 is the active weight bank after reset. Config writes go to the shadow bank. Each physical bank has a 117-bit map of
  written words, cleared only by reset. A word that is not written again keeps
  that bank's older value.
* A swap packet is checked against the shadow bank's map. An incomplete bank
  refuses the swap (status kind 4, bit 0 low) and nothing else changes.
* An accepted swap applies from round ``w``, the number of rounds accepted
  before the swap packet. It takes effect once the pre-decoder has finished
  every round before ``w``; round ``w`` need not have arrived. Config and swap
  packets that follow wait in the front end (``syn_ready`` low once the skid
  buffer is full) until then; rounds that follow are taken.
* Round counters are 16 bits and wrap.

Union-find window
-----------------

Each engine sees its own type's residual (60 bits a round). Window ``k`` holds
rounds ``11k`` to ``11k+21`` and commits rounds ``11k`` to ``11k+10``. A
committed time edge from round ``11k+10`` to ``11k+11`` toggles a carry bit of
its stabilizer, and the carry bits are XORed into round ``11k+11``'s defects when
window ``k+1`` loads.

Unit boundaries
---------------

=======================  ==================================================
module                   job
=======================  ==================================================
``front_end``            skid buffer, decode, written maps, swap check and
                         request, status packets
``syndrome_history``     X and Z rings of 256 rounds, write from the front
                         end, read of the next round by the pre-decoder
``predecoder``           sequencer, weight store, lane array, operand window,
                         layer-1 registers, partial-sum buffer, activations;
                         gives each round's flips with its events
``residual_unit``        XORs flips into the events, writes the hand-off,
                         sends the flip packets
``handoff``              X and Z two-port rings of 64 rounds
``uf_engine``            one per type: growth, merge, peeling, commit, carry
``correction_output``    merges flip, commit and status packets onto
                         ``cor_*``
=======================  ==================================================

Signals between units
---------------------

Every unit also takes ``clk``, ``reset`` (synchronous, active high) and
``scan_en`` (for its clock gates). Pulses last one cycle. Round numbers are
16-bit counts from reset.

``front_end`` to ``syndrome_history``::

    round_valid, round_ready, round_x[59:0], round_z[59:0]

``syndrome_history`` to ``predecoder`` (the history frees a word once it is
read, because the pre-decoder keeps the two earlier rounds in registers)::

    hist_available          a round is stored and not yet read
    hist_read               pulse from the pre-decoder: read the next round
    hist_valid              pulse: that round's words, some cycles later
    hist_x[59:0], hist_z[59:0]

``front_end`` to ``predecoder`` (weights)::

    cfg_write               pulse
    cfg_bank                physical bank written (the shadow bank)
    cfg_address[6:0], cfg_data[63:0]
    swap_request            level, held until swap_done
    swap_round[15:0]        first round of the new bank
    swap_done               pulse from the pre-decoder once the bank is active

``predecoder`` to ``residual_unit``::

    result_valid, result_ready
    result_round[15:0]
    result_x_events[59:0], result_z_events[59:0]
    result_x_flips[120:0], result_z_flips[120:0]

``residual_unit`` to ``handoff``::

    handoff_write, handoff_ready, handoff_x[59:0], handoff_z[59:0]

``handoff`` to each ``uf_engine`` (parameter ``Z_TYPE``: 0 X engine, 1 Z)::

    read_enable, read_address[5:0], read_data[59:0]   one-cycle latency
    rounds_written[15:0]    rounds written so far
    window_base[15:0]       from the engine: oldest round it still needs

``uf_engine`` to ``correction_output``::

    commit_valid, commit_ready, commit_window[3:0], commit_mask[120:0]

``residual_unit`` to ``correction_output``::

    flip_valid, flip_ready, flip_round[3:0], flip_x[120:0], flip_z[120:0]

``front_end`` to ``correction_output``::

    status_valid, status_ready, status_accepted, status_round[15:0]

Wrapper ports
-------------

::

    clock_gate     (clk, enable, test_enable, reset, gated_clk)
    reset_sync     (clk, reset_n, reset)        reset_n is core_rst_n
    sram_128x64    (clk, chip_enable, write_enable, address[6:0],
                    write_data[63:0], read_data[63:0])
    sram_256x64    (clk, chip_enable, write_enable, address[7:0],
                    write_data[63:0], read_data[63:0])
    sram_2048x39   (clk, chip_enable, write_enable, address[10:0],
                    write_data[38:0], read_data[38:0])
    regfile_64x64  (clk, read_enable, read_address[5:0], read_data[63:0],
                    write_enable, write_address[5:0], write_data[63:0])

Read data is valid in the cycle after the access and holds until the next
read. A write does not change the read data.
