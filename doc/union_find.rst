Union-find engine
=================

Each engine decodes the residual detection events of its own stabilizer type
(``Z_TYPE`` 0 for X, 1 for Z) over a sliding window of 22 rounds, commits the
oldest 11 rounds as a 121-bit data-qubit mask, and moves on by 11 rounds. The
X engine reports Z corrections and the Z engine X corrections. The decoder is
a union-find decoder with quick-find clusters, sequential growth over a list
of active nodes, and peeling of the merge forest from its leaves.

Graph
-----

A node is one stabilizer ``s`` (0 to 59, in the type's own order) in one
window round ``t`` (0 to 21). Its root-store address is ``64*t + s``, so the
addresses 60 to 63 of each round are unused. The boundary is one virtual node
with address 2047 that has no entry.

Every data qubit ``q`` gives one spatial edge per round. It joins the two
stabilizers of the engine's type that touch ``q``, or runs from the one that
touches it to the boundary. A time edge joins ``(t, s)`` to ``(t+1, s)`` for
``t`` from 0 to 20. That gives 22 x 121 + 21 x 60 = 3,922 edges. The first and
last rounds of the window have no time edge beyond the window, and only the
side faces of the lattice reach the boundary.

The edges of a node are taken in a fixed order: its corners ``p = 0`` to 3 as
the contract numbers them (absent corners skipped), then the time edge down
(to ``t-1``), then the time edge up (to ``t+1``). A node has at most six.

Window and carry
----------------

Window ``k`` holds rounds ``11k`` to ``11k+21`` (window round ``t`` is stream
round ``11k+t``). It starts once ``rounds_written - window_base >= 22`` in
16-bit arithmetic, where ``window_base`` is ``11k``. A flip on a spatial edge
with ``t <= 10`` toggles bit ``q`` of the commit mask. Time edges flip no
qubit, but a flip on the time edge from ``t = 10`` to ``t = 11`` toggles carry
bit ``s``. Flips on later edges are dropped, because the next window decodes
those rounds again.

The 60 carry bits are XORed into the defects of window round 0 when the next
window loads, and are then cleared. A measurement error on stabilizer ``a``
in stream round 10 thus gives a time-edge flip and carry bit ``a`` in window
0, cancels the defect ``(a, 11)`` in window 1, and commits nothing in either.

Storage
-------

The root store (``sram_2048x39``) holds one entry per node.

=========  ========  ======================================================
bits       field     meaning
=========  ========  ======================================================
[10:0]     link      cluster size when the node is a root, else its root
[11]       is_root   node is the root of its cluster
[22:12]    active    next node of the active list (2047 ends it)
[33:23]    member    next node of the cluster's circular member list
[34]       parity    root only: defect parity of the cluster
[35]       defect    own defect bit, the running parity during peeling
[38:36]    degree    forest edges at the node
=========  ========  ======================================================

Every member that is not a root holds the address of its cluster root in
``link`` (quick-find), so a find is one read of the node and, for a non-root,
one read of its root. Only defects and the boundary are ever roots, because a
node reached by growth has size 1 and loses every tie. A
cluster belongs to the boundary when its root is 2047.

The edge store (``sram_256x64``) holds 4 bits per edge, 16 edges per word.

============  ==========================  ==================================
edges         word                        nibble
============  ==========================  ==================================
spatial       ``8*t + q[6:4]``             ``q[3:0]``
time          ``176 + (60*t + s)[10:4]``   ``(60*t + s)[3:0]``
============  ==========================  ==================================

Nibble bits ``[1:0]`` hold the growth (0, 1, or 2 for fully grown) and bit 2
marks a forest edge. Bit 3 is always 0. Words 0 to 254 are used.

Algorithm
---------

Load. Window round ``t`` is read from the hand-off at address
``(11k + t) mod 64``. For every node in order of ``t`` and then ``s``, the
entry is written as a singleton: ``link = 1``, ``is_root = 1``,
``member`` = own address, ``parity = defect = d``, ``degree = 0``. A node with
``d = 1`` is pushed onto the head of the active list (its ``active`` field is
the old head), and the odd-cluster count is incremented. All 255 edge words
are cleared at the same time. No entry or word survives from the last window.

Growth. While the odd-cluster count is not zero, a pass walks the active list
from its head as it stands at the start of the pass. For each node ``v``:

#. Find the root ``r``. If ``r`` is the boundary or its parity is even, skip.
#. Add 1 to the growth of each edge of ``v`` whose growth is below 2. The
   edges that reach 2 in this step are newly full.
#. For each newly full edge in edge order, merge ``v`` with the far end ``w``.
#. If the odd-cluster count is now zero, growth ends (the pass stops early).

Merge of ``v`` and ``w`` through edge ``e``:

#. Find the roots ``a`` of ``v`` and ``b`` of ``w``. If equal, stop.
#. Mark ``e`` as a forest edge. Add 1 to the degree of ``v`` and of ``w``
   (not of the boundary).
#. The winner is the boundary if either root is the boundary, else ``a`` when
   ``size(a) >= size(b)``, else ``b``. The loser is the other root.
#. Odd count: subtract the loser's parity when the winner is the boundary,
   else subtract 2 when both parities are odd.
#. Walk the loser's member circle and set every member's ``link`` to the
   winner. The loser gets ``is_root = 0`` and ``parity = 0``.
#. Unless the winner is the boundary, add the loser's size and parity to the
   winner and swap the two roots' ``member`` fields, which joins the circles.
#. If ``w`` was inactive before the merge (a root of size 1 without a
   defect), push it onto the head of the active list. It is first visited in
   the next pass.

Peeling. Passes walk the whole active list. A node with degree 1 is a leaf:
its one forest edge is the first in edge order with bit 2 set. The leaf clears
that bit and its own degree and defect. If its defect was 1, the edge is
flipped (mask or carry as above) and the far end's defect toggles. The far
end's degree drops by 1, and when that leaves the far end with degree 1 it is
stripped at once, so a chain peels in one go. The boundary is never a leaf.
Peeling ends after a pass that strips no leaf.

Peeling flips exactly the forest edges whose far side, away from the boundary
or across an even cluster, holds an odd number of defects, so the mask does
not depend on the order in which the leaves are stripped.

Schedule
--------

The read data of both SRAMs is registered before any logic uses it, so timing
closes without a path from the macro outputs through the merge logic. A
dependent read costs two cycles (access, capture) and a read-modify-write
three (access, capture, write). The sequencer never reads an entry while a
write to it is still to be issued, so the loop needs no write-to-read bypass.
The SRAM clock-to-output (240 ps at SS with the derate) ends at the capture
register, and the path from a captured entry through the merge and growth
logic to the SRAM pins has the rest of the cycle less the 50 ps setup.

The graph of the visited node (edge words, nibbles, far ends, qubits) comes
from constant tables indexed by the stabilizer and is registered. The tables
also hold the second spatial word and its corners, and a boundary corner holds
far stabilizer 63. The decode is then a table read with no logic behind it. It
is driven by ``graph_node``, a copy of ``visit_node`` that feeds nothing else.
The decoded graph is valid from the second cycle of a visit, and the edge words
are read back to back from the decide cycle.

The edge store is enabled only while the engine works on a window. Its enable
is held low in ``IDLE`` and ``COMMIT``, so a fetch that is still under way
when the window commits reads nothing more. The fetch counter then stops where
it stood, behind the closed core gate, and runs out once the gate opens for the
next window, while the enable is still held low or the edge clear of the load
has the store. Release 1.0 lacked this hold, and its edge stores stayed enabled
for reads at one address in every cycle that the engine waited. When a leaf is stripped towards
a far end, the visited node moves to that end in the strip cycle, and a chained
peel finds its graph decoded when it fetches.

After the fetch, one cycle takes the growth and forest bits of the six slots
out of the four words into registers. Growth then works on those six nibbles,
and peeling registers its slot, word, nibble, far end and a predecoded qubit
(one-hot in ``qubit[6:4]`` and ``qubit[3:0]``), so that the mask update is a
two-input AND per qubit. After its merges, only the words in which an edge
grew are written back, with the forest bits added, and a visit in which no
edge grew writes nothing. The read of the next node is issued in the last
cycle of a visit (the decide cycle of a skipped visit, the merge scan or the
last write-back of a grown one), because the root store is idle there.

The odd-cluster count is updated in the first degree read of a merge, from
the registered winner and parities, and the test for zero is registered. The
count is never tested within two cycles of an update, so the late test gives
the same result. The window start and the hand-off read address and enable
come from registers too, which costs one cycle per window.

=====================  =====================================================
step                   cycles
=====================  =====================================================
start and load         1,365 (22 hand-off reads, 1,320 entry writes)
skipped visit          2, or 4 when the node is not a root
grown visit            about 9, plus 1 per grown word and its merges
merge                  about 19, plus 3 per member of the losing cluster
peel visit             2, plus about 12 for each stripped leaf
commit                 1, more while ``commit_ready`` is low
=====================  =====================================================

A least-squares fit over the 36 noise windows of the unit bench (the first
window of each engine left out) gives

    cycles = 1,368 + 2.2 x (active nodes x growth passes) + 46 x merges

within 4,200 cycles, where the active nodes are the defects and the nodes
reached by growth. The second term is the walk of the whole active list in every growth pass, and
it dominates when one cluster needs many passes to reach the boundary.

==========================  ===========  ===============  ==============
stream (X and Z engines)    defects      median cycles    worst cycles
==========================  ===========  ===============  ==============
no defects                  0            1,368            1,368
error rate 0.5%             33 to 58     4,404            12,727
error rate 1%               61 to 81     6,807            12,991
30% of nodes set            386 to 401   39,147           40,375
==========================  ===========  ===============  ==============

The error-rate streams flip each data qubit and each measurement with the
given probability in every round, and the engines see every detection event.
The section Deadline compares window cycles with the arrival of rounds.

Commit and back-pressure
------------------------

When peeling ends, the engine raises ``commit_valid`` with the mask and
``commit_window = k mod 16`` and holds them until ``commit_ready``. Only after
the handshake does ``window_base`` move to ``11(k+1)`` and the next window
start, so a stalled correction port stalls the engine, which fills the
hand-off and stalls the rounds behind it. No round is dropped.

Deadline
--------

Rounds arrive once a microsecond, 1,400 cycles apart, and every window commits
11 of them. An engine therefore keeps real time when its windows take

    11 x 1,400 = 15,400 cycles

on average. The pre-decoder's round of 1,196 cycles does not enter the
deadline, because the pre-decoder waits for each round once it has caught up.
Its 204 spare cycles a round only set how fast a backlog in the history drains.

A single window may take longer, because the hand-off buffers the rounds
behind it. Window ``k`` starts once round ``11k+21`` is written, and the ring
keeps every round from ``window_base`` on, so the residual unit can write the
42 rounds ``11k+22`` to ``11k+63`` before it waits for the commit. Let ``W(k)``
be the cycles of window ``k`` and ``D(k)`` the time from its last round to its
commit. Then

    D(k) = max(D(k-1) - 15,400, 0) + W(k)

and the residual unit never waits while every ``D(k)`` stays within
42 x 1,400 = 58,800 cycles. So the hand-off absorbs a lone window of up to
58,800 cycles, and a run of slow windows as long as the sum of
``W - 15,400`` over the run stays within 43,400 cycles (31 round intervals).
Behind it the history holds another 256 rounds. Once the hand-off is full the
pre-decoder stops, the history fills by one round a microsecond, and
``syn_ready`` falls when it is full. We do not count that margin.

The sustained condition is the mean window against 15,400 cycles. Below it
every backlog drains. Above it the backlog grows by the excess each window
until ``syn_ready`` falls, which is the back-pressure of the section Commit
and back-pressure, and no round is lost.

We measured the windows on the whole block with the top-level bench, rounds
offered every 1,400 cycles for 7,500 rounds (680 windows an engine) and
``cor_ready`` high. The network flips nothing, so the engines see every
detection event. A window is timed from its start to its commit, and the
backlog is the largest sum of ``W - 15,400`` over a run of windows.

=====  ============  ==============  ==============  ========  ==========  =========  =============
rate   defects a     mean cycles     worst cycles    windows   largest     hand-off   ``syn_ready``
       round, X, Z   X, Z            X, Z            over      backlog     peak
                                                     15,400
=====  ============  ==============  ==============  ========  ==========  =========  =============
0.5%   1.64, 1.64    3,774, 3,849    15,662, 22,324  1, 2      6,924       37         never fell
1%     3.23, 3.24    6,327, 6,440    17,466, 17,255  6, 6      2,650       34         never fell
2%     6.20, 6.19    12,230, 12,395  26,286, 22,188  96, 105   15,206      43         never fell
3%     8.93, 8.87    18,488, 18,576  32,002, 29,779  587, 581  grows       64         fell, first
                                                                                      after about
                                                                                      1,780 rounds
=====  ============  ==============  ==============  ========  ==========  =========  =============

The longest windows at 0.5% and 1% hold an odd cluster far from the side
faces. It grows for 9 or 10 passes before it reaches the boundary, and takes in
200 to 280 nodes on the way, so merges dominate those windows (the fit above
gives them within 10%). The median window needs 2 passes.

The engines keep real time up to a 2% error rate with the hand-off as the
buffer. At 2% the mean window is 80% of the deadline and the largest backlog a
third of what the hand-off absorbs. Between 2% and 3% the mean grows by about
6,200 cycles a percent, so it meets the deadline near 2.5%. At 3% the history
fills as well and ``syn_ready`` falls.

A pre-decoder that removes defects raises this rate, and one that adds wrong
flips lowers it. The test network of the bench, whose random terms add flips,
left 1.84 and 2.35 defects a round at 0.5% (mean windows 5,492 and 7,154
cycles) and 3.18 and 3.49 at 1% (7,835 and 9,192 cycles), with hand-off peaks
of 37 and 39 rounds and no fall of ``syn_ready``. The same network drawn from
another seed left 9.85 and 8.67 defects a round at 1%, nearly three times the
raw events. Its mean windows were 23,197 and 21,322 cycles, and ``syn_ready``
first fell after about 930 rounds. How many flips such a network adds depends
on its weights, so a deployed network's residual must be judged against the
deadline in the same way.

Rounds every 1.5 us
~~~~~~~~~~~~~~~~~~~

The derivative ``cistus48`` takes a round every 1.5 us, 2,100 cycles at
1.40 GHz, with the same engines, hand-off and history. Its pre-decoder needs
1,862 cycles a round, so, as above, only the arrival sets the deadline:

    11 x 2,100 = 23,100 cycles

The hand-off then absorbs a lone window of up to 42 x 2,100 = 88,200 cycles,
and a run of slow windows whose excess over the deadline stays within 65,100
cycles (31 round intervals). The history's 256 rounds hold another
256 x 2,100 = 537,600 cycles of backlog before ``syn_ready`` falls.

We ran the streams of the 1 us table on the ``cistus48`` RTL, offered every
2,100 cycles (``make deadline LEVEL=cistus48``), and added streams at 4% and
5%. A window's cycles do not depend on the interval. Every mean and worst
window of the seven earlier streams equals that of the 1 us runs, and only
the deadline moves.

=====  ============  ==============  ==============  ========  ==========  =========  =======  =============
rate   defects a     mean cycles     worst cycles    windows   largest     hand-off   history  ``syn_ready``
       round, X, Z   X, Z            X, Z            over      backlog     peak       peak
                                                     23,100
=====  ============  ==============  ==============  ========  ==========  =========  =======  =============
0.5%   1.64, 1.64    3,774, 3,849    15,662, 22,324  0, 0      0           32         1        never fell
1%     3.23, 3.24    6,327, 6,440    17,466, 17,255  0, 0      0           30         1        never fell
2%     6.20, 6.19    12,230, 12,395  26,286, 22,188  2, 0      3,186       34         1        never fell
3%     8.93, 8.87    18,488, 18,576  32,002, 29,779  49, 49    8,902       37         1        never fell
4%     11.25, 11.29  23,437, 23,623  32,662, 32,138  358, 402  373,476     64         160      never fell
5%     13.46, 13.51  26,782, 27,066  37,219, 35,258  653, 653  grows       64         256      fell, first
                                                                                               after about
                                                                                               2,130 rounds
=====  ============  ==============  ==============  ========  ==========  =========  =======  =============

At 1.5 us the engines keep real time up to a 3% error rate. At 3% the mean
window is 80% of the deadline and the largest backlog a seventh of what the
hand-off absorbs. Between 3% and 4% the mean grows by about 5,000 cycles a
percent, less than the 6,200 between 2% and 3%, so it meets the deadline near
3.9%.

At 4% both means are over the deadline, by 1.5% (X) and 2.3% (Z), more than
three standard errors of the mean (about 100 cycles). The backlog grows by
about 340 and 520 cycles a window, and the history held 160 rounds at the end
of the 7,500 rounds, so ``syn_ready`` did not fall in the run. At the Z
engine's rate the history would fill after about 12,700 rounds, and the
bench's vector memory (32,768 words) holds no stream much longer than 7,500
rounds. The check
therefore takes 5% as the stream that must fall, and requires the 4% stream to
end over the deadline without a fall.

The test network's streams keep up at 0.5% and 1%, with hand-off peaks of 32
and 33 rounds. The heavy one's X mean of 23,197 cycles is 0.4% over the
deadline, within one standard error, and its history held at most 66 rounds.
At 1.5 us that residual is at the deadline, and the check requires it to end
over the deadline without a fall, as at 4%.

Once the engines have caught up, the pre-decoder works off a backlog in the
history with its 238 spare cycles a round (specification, section Derivative
cistus48).
