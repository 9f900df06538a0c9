reset-3
=======

Sign-off's ``design`` and ``bench`` checks on the skid buffer that closes its
handshake during reset (commit ``533c969``), after the same checks had failed
on the earlier RTL in ``reset-2``. Both ran with four jobs beside other work
on the machine.

Cause
-----

The skid buffers cleared their ``ready`` and ``head_valid`` registers at edge
A+2, the first edge at which the registers take the internal reset. Until
then ``syn_ready`` stayed high, so a syndrome packet offered in the cycle
before edge A+2 was taken at the edge that cleared the front end. The sender
counted it as delivered and the block dropped it. ``cor_valid`` offered a
packet at that edge in the same way, while the logic behind it was in reset.
No run saw it, because no run offered a packet at edge A+2: the sender
dropped ``syn_valid`` before each reset or was stalled by a full buffer.

The bench now fails any transfer at an edge at which the internal reset is in
effect. It works the reset out from ``core_rst_n``, since an edge is in reset
when the edge two before it sampled ``core_rst_n`` low, so it reads no net
inside the block and runs on netlists as well. The new run
``test=reset_ports`` asserts ``core_rst_n`` alone for 16 cycles, 23 times, in
mid-traffic. The next packet is offered through every reset and ``cor_ready``
stays high. Fifteen resets fall 0 to 4 cycles after a run of back-to-back
syndrome packets of every type, and eight fall 0 to 3 cycles into a burst of
status packets that ``cor_ready`` had held back. On the earlier RTL, with the
bench at ``0e83d2f`` (``reset-2``), the run failed::

    FAULT cycle 30 epoch 0: syndrome packet taken at edge 31, with the internal reset in effect
    FAULT cycle 53 epoch 1: syndrome packet taken at edge 54, with the internal reset in effect
    FAULT cycle 77 epoch 2: syndrome packet taken at edge 78, with the internal reset in effect
    MISMATCH cycle 357 epoch 13: kind 4 packet 0 beyond the 0 expected: 80000000000000000000000000010000
    SUMMARY test=reset_ports cycles 6009 accepted 208 delivered 47 mismatches 1 faults 22
    BENCH FAIL 1 mismatches, 22 other faults

The bench prints the first eight faults. A run of the same RTL in the project's
simulator with every fault printed gave 23, of which 18 were syndrome packets
taken at edge A+2 and 5 correction packets delivered there
(``correction packet delivered at edge 260, with the internal reset in
effect``). The mismatch is the status packet of a swap taken just before a
reset, delivered at edge A+2.

Fix
---

The skid buffer gates ``in_ready`` and ``out_valid`` with the internal reset,
and its push and pop follow the gated signals. Both ports now close in the
cycle after edge A+1. The bench also holds ``syn_ready`` and ``cor_valid``
low from the second edge of reset on, where it had waited for the third. The
earlier RTL fails that in all six resets of ``test=reset_phase``.

Results
-------

======== =========== =========================== ========== ==========
run      commit      ``test=reset_ports``        other runs bench time
======== =========== =========================== ========== ==========
reset-1  ``699cff8`` not yet written             10 pass    49 s
reset-2  ``0e83d2f`` fail, 22 faults, 1 mismatch 10 pass    42 s
reset-3  ``533c969`` pass, 0.4 s                 10 pass    41 s
======== =========== =========================== ========== ==========

The bench time is the sum of the runs' own times as sign-off reports it, and
it moves by several seconds with the load on the machine. The new run adds
0.4 s. The whole bench stays over its 40 s budget, as the back-pressure and
overrun runs take 14 s and 7 s of it.

Sign-off's gate-level check on the same commit (``reset-4``), with the
synthesized netlist and the final netlist of the layout below, passed every
run from three random starts and from all ones::

    PASS  gatesim      22 of 22 items passed, 2224 s

So the new check runs on netlists too, and ``test=reset_ports`` passes there
with 376 to 381 edges in reset at which ``syn_valid`` was high.

On ``533c969`` the four-state reset simulation passes
(``RESET_X PASS``, 0 of 1,169 control registers and enables unknown or off
their reset value, 0 port faults), and so does the lane latency run (worst 9
cycles, limit 10).

Timing of the gated outputs
---------------------------

``syn_ready`` and ``cor_valid`` now start at the synchronizer's second stage,
whose output also feeds every synchronous reset. Synthesis's estimate of the
layout takes that path to ``cor_valid`` as the block's worst, 43 ps short of
the port budget, where the earlier RTL's worst was ``cor_data[60]`` with 8 ps
to spare. We therefore took both RTL versions through the flow to the routed
layout in a build folder of their own, with the committed flow and
constraints. These layouts are not numbered runs, and the earlier RTL's
reproduces ``route-6`` exactly. Slack is at SS on the routed extraction.

============================ ==================== ====================
figure                       earlier RTL          ``533c969``
============================ ==================== ====================
cells after synthesis        103,308              102,646
``syn_ready`` slack          +251.2 ps            +131.6 ps
``cor_valid`` slack          +175.1 ps            +183.5 ps
worst output port            +62.3 ps             +131.6 ps
                             (``cor_data[42]``)   (``syn_ready``)
setup WNS at SS              +27.0 ps             +6.7 ps
hold WNS at FF               +3.8 ps              +6.5 ps
router violations            0                    0
============================ ==================== ====================

The ports keep a wide margin. The path to ``syn_ready`` crosses the die from
the synchronizer to the west edge through six inverters and buffers and the
gate. The worst setup path is now a lane accumulator path that the fix does
not touch (``u_lane.acc_value[22]`` of site 4). Synthesis mapped the whole
block differently after the change, so the layout differs throughout, and we
have not shown which difference costs the 20 ps.

Not checked
-----------

* Coverage and mutants were not run on ``533c969``.
* The routed layout above is not signed off, and the README's figures are
  still those of ``route-6``.
