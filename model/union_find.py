"""Bit-exact reference model of the union-find engines (see the Union-find engine chapter)."""

ROUNDS = 22
COMMIT_ROUNDS = 11
STABILIZERS = 60
QUBITS = 121
BOUNDARY = 2047
NONE = 2047


def stabilizers(z_type):
    """Plaquettes (y, x) of one type, in row-major order."""
    result = []
    for y in range(12):
        for x in range(12):
            if (y + x) % 2 != z_type:
                continue
            interior = 1 <= y <= 10 and 1 <= x <= 10
            if z_type == 0:
                edge = y in (0, 11) and 1 <= x <= 10
            else:
                edge = x in (0, 11) and 1 <= y <= 10
            if interior or edge:
                result.append((y, x))
    return result


def spatial_edges(z_type):
    """For each stabilizer, its four corners as (qubit, other stabilizer) or None.

    The other stabilizer is BOUNDARY when the qubit touches no other
    stabilizer of the type.
    """
    plaquettes = stabilizers(z_type)
    index = {p: s for s, p in enumerate(plaquettes)}
    table = []
    for (y, x) in plaquettes:
        corners = []
        for (i, j) in ((y - 1, x - 1), (y - 1, x), (y, x - 1), (y, x)):
            if not (0 <= i <= 10 and 0 <= j <= 10):
                corners.append(None)
                continue
            others = [index[p] for p in ((i, j), (i, j + 1), (i + 1, j), (i + 1, j + 1))
                      if p in index and p != (y, x)]
            assert len(others) <= 1
            corners.append((11 * i + j, others[0] if others else BOUNDARY))
        table.append(corners)
    return table


def address(t, s):
    return 64 * t + s


class Entry:
    __slots__ = ("is_root", "link", "active_next", "cluster_next", "parity", "defect", "degree")

    def __init__(self, node, defect):
        self.is_root = 1
        self.link = 1
        self.active_next = NONE
        self.cluster_next = node
        self.parity = defect
        self.defect = defect
        self.degree = 0

    def pack(self):
        return (self.link | self.is_root << 11 | self.active_next << 12 | self.cluster_next << 23
                | self.parity << 34 | self.defect << 35 | self.degree << 36)


class Engine:
    def __init__(self, z_type):
        self.z_type = z_type
        self.corners = spatial_edges(z_type)
        self.carry = 0
        self.stats = []

    # edge store: key ('s', t, q) or ('t', t, s); value [growth, forest]

    def incident(self, node):
        """Edges of a node in visit order: corners 0 to 3, time down, time up."""
        t, s = divmod(node, 64)
        result = []
        for corner in self.corners[s]:
            if corner is None:
                continue
            q, other = corner
            far = BOUNDARY if other == BOUNDARY else address(t, other)
            result.append((("s", t, q), far))
        if t > 0:
            result.append((("t", t - 1, s), address(t - 1, s)))
        if t < ROUNDS - 1:
            result.append((("t", t, s), address(t + 1, s)))
        return result

    def find(self, node):
        if node == BOUNDARY:
            return BOUNDARY
        entry = self.entries[node]
        return node if entry.is_root else entry.link

    def union(self, v, w, edge):
        a = self.find(v)
        b = self.find(w)
        if a == b:
            return
        self.edges[edge][1] = 1
        self.unions += 1
        entries = self.entries
        inactive = w != BOUNDARY and entries[w].is_root and entries[w].link == 1 and not entries[w].defect
        if a == BOUNDARY or b == BOUNDARY:
            winner = BOUNDARY
            loser = b if a == BOUNDARY else a
        elif entries[a].link >= entries[b].link:
            winner, loser = a, b
        else:
            winner, loser = b, a
        lost = entries[loser]
        if winner == BOUNDARY:
            self.odd -= lost.parity
        elif entries[a].parity and entries[b].parity:
            self.odd -= 2
        member = loser
        while True:
            entry = entries[member]
            following = entry.cluster_next
            self.relabels += 1
            if member != loser:
                entry.link = winner
            if following == loser:
                break
            member = following
        if winner != BOUNDARY:
            won = entries[winner]
            won.link += lost.link
            won.parity ^= lost.parity
            won.cluster_next, lost.cluster_next = lost.cluster_next, won.cluster_next
        lost.is_root = 0
        lost.link = winner
        lost.parity = 0
        entries[v].degree += 1
        if w != BOUNDARY:
            entries[w].degree += 1
        if inactive:
            entries[w].active_next = self.head
            self.head = w

    def visit(self, v):
        root = self.find(v)
        if root == BOUNDARY or not self.entries[root].parity:
            return
        self.grown += 1
        full = []
        for edge, far in self.incident(v):
            state = self.edges.setdefault(edge, [0, 0])
            if state[0] < 2:
                state[0] += 1
                if state[0] == 2:
                    full.append((edge, far))
        for edge, far in full:
            self.union(v, far, edge)

    def flip(self, edge):
        kind, t, index = edge
        if kind == "s" and t < COMMIT_ROUNDS:
            self.mask ^= 1 << index
        if kind == "t" and t == COMMIT_ROUNDS - 1:
            self.carry ^= 1 << index

    def strip(self, v):
        entry = self.entries[v]
        for edge, far in self.incident(v):
            state = self.edges.get(edge)
            if state and state[1]:
                break
        else:
            raise AssertionError("leaf without forest edge")
        state[1] = 0
        if entry.defect:
            self.flip(edge)
            if far != BOUNDARY:
                self.entries[far].defect ^= 1
        if far != BOUNDARY:
            self.entries[far].degree -= 1
        entry.defect = 0
        entry.degree = 0

    def window(self, residual_rounds):
        """Decode one window of 22 residual rounds; return the 121-bit commit mask."""
        assert len(residual_rounds) == ROUNDS
        defects = list(residual_rounds)
        defects[0] ^= self.carry
        self.carry = 0
        self.mask = 0
        self.edges = {}
        self.entries = {}
        self.head = NONE
        self.odd = 0
        self.unions = self.relabels = self.grown = 0
        for t in range(ROUNDS):
            for s in range(STABILIZERS):
                node = address(t, s)
                bit = defects[t] >> s & 1
                entry = Entry(node, bit)
                if bit:
                    entry.active_next = self.head
                    self.head = node
                    self.odd += 1
                self.entries[node] = entry
        defect_count = self.odd

        growth_passes = 0
        while self.odd:
            growth_passes += 1
            v = self.head
            while v != NONE:
                following = self.entries[v].active_next
                self.visit(v)
                if not self.odd:
                    break
                v = following

        peel_passes = 0
        while True:
            peel_passes += 1
            stripped = False
            v = self.head
            while v != NONE:
                if self.entries[v].degree == 1:
                    self.strip(v)
                    stripped = True
                v = self.entries[v].active_next
            if not stripped:
                break

        active = 0
        v = self.head
        while v != NONE:
            active += 1
            v = self.entries[v].active_next
        self.stats.append(dict(defects=defect_count, active=active, growth_passes=growth_passes,
                               peel_passes=peel_passes, unions=self.unions,
                               relabels=self.relabels, grown=self.grown))
        return self.mask


def run_stream(z_type, rounds):
    """Decode a stream of 60-bit residual rounds; return [(window, mask)] for every full window."""
    engine = Engine(z_type)
    result = []
    k = 0
    while COMMIT_ROUNDS * k + ROUNDS <= len(rounds):
        base = COMMIT_ROUNDS * k
        result.append((k, engine.window(rounds[base:base + ROUNDS])))
        k += 1
    return result
