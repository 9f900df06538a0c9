"""Bit-exact reference of the pre-decoder network."""

GRID = 12
QUBIT_ROWS = 11
QUBITS = 121
SITES = 120
WORDS = 117
CHANNELS = 8


# GEOMETRY

def is_x_type(y, x):
    return (y + x) % 2 == 0


def is_stabilizer(y, x):
    if not (0 <= y < GRID and 0 <= x < GRID):
        return False
    if 1 <= y <= 10 and 1 <= x <= 10:
        return True
    if (y == 0 or y == 11) and 1 <= x <= 10:
        return is_x_type(y, x)
    if (x == 0 or x == 11) and 1 <= y <= 10:
        return not is_x_type(y, x)
    return False


SITE_COORDS = [(y, x) for y in range(GRID) for x in range(GRID) if is_stabilizer(y, x)]
SITE_INDEX = {coord: index for index, coord in enumerate(SITE_COORDS)}
X_SITES = [s for s, (y, x) in enumerate(SITE_COORDS) if is_x_type(y, x)]
Z_SITES = [s for s, (y, x) in enumerate(SITE_COORDS) if not is_x_type(y, x)]

assert len(SITE_COORDS) == SITES and len(X_SITES) == 60 and len(Z_SITES) == 60


def corners(y, x):
    """Data qubits of plaquette (y, x) as (corner, qubit index)."""
    result = []
    for p, (i, j) in enumerate(((y - 1, x - 1), (y - 1, x), (y, x - 1), (y, x))):
        if 0 <= i < QUBIT_ROWS and 0 <= j < QUBIT_ROWS:
            result.append((p, QUBIT_ROWS * i + j))
    return result


def sites_from_types(x_word, z_word):
    """Site vector (bit s is site s) from 60-bit X and Z event words."""
    vector = 0
    for k, s in enumerate(X_SITES):
        if (x_word >> k) & 1:
            vector |= 1 << s
    for k, s in enumerate(Z_SITES):
        if (z_word >> k) & 1:
            vector |= 1 << s
    return vector


def types_from_sites(vector):
    x_word = sum(((vector >> s) & 1) << k for k, s in enumerate(X_SITES))
    z_word = sum(((vector >> s) & 1) << k for k, s in enumerate(Z_SITES))
    return x_word, z_word


# ARITHMETIC

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def requant(value, shift):
    value = signed(value, 24)
    quotient = value >> shift
    if shift:
        remainder = value - (quotient << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
    return max(-128, min(127, quotient))


def act(value, shift):
    return max(0, requant(value, shift))


# CONFIGURATION

class Config:
    def __init__(self, words):
        assert len(words) >= WORDS
        byte = lambda word, c: signed(word >> (8 * c), 8)
        self.w1 = [[byte(words[a], c) for c in range(CHANNELS)] for a in range(27)]
        self.w2 = [[byte(words[27 + a], c) for c in range(CHANNELS)] for a in range(72)]
        self.w3 = [[byte(words[99 + k], c) for c in range(CHANNELS)] for k in range(CHANNELS)]
        biases = []
        for a in range(107, 116):
            biases.append(signed(words[a], 24))
            biases.append(signed(words[a] >> 32, 24))
        self.b1 = biases[0:8]
        self.b2 = biases[8:16]
        self.b3 = biases[16:18]
        self.s1 = words[116] & 31
        self.s2 = (words[116] >> 8) & 31
        self.s3 = (words[116] >> 16) & 31


# NETWORK

def layer1(config, rounds):
    """rounds: site vectors of rounds r, r-1 and r-2. Returns per-site channel lists."""
    result = []
    for y, x in SITE_COORDS:
        channels = []
        for c in range(CHANNELS):
            total = 0
            for t in range(3):
                for dy in (-1, 0, 1):
                    for dx in (-1, 0, 1):
                        s = SITE_INDEX.get((y + dy, x + dx))
                        if s is not None and (rounds[t] >> s) & 1:
                            total += config.w1[9 * t + 3 * (dy + 1) + dx + 1][c]
            channels.append(act(total + config.b1[c], config.s1))
        result.append(channels)
    return result


def layer2(config, a1):
    result = []
    for y, x in SITE_COORDS:
        channels = []
        for c in range(CHANNELS):
            total = 0
            for dy in (-1, 0, 1):
                for dx in (-1, 0, 1):
                    s = SITE_INDEX.get((y + dy, x + dx))
                    if s is None:
                        continue
                    tap = 3 * (dy + 1) + dx + 1
                    for k in range(CHANNELS):
                        total += config.w2[8 * tap + k][c] * a1[s][k]
            channels.append(act(total + config.b2[c], config.s2))
        result.append(channels)
    return result


def layer3(config, a2):
    """Returns the X and Z flip masks as 121-bit ints."""
    sums = [[0, 0] for _ in range(QUBITS)]
    for s, (y, x) in enumerate(SITE_COORDS):
        for p, q in corners(y, x):
            for f in range(2):
                sums[q][f] += sum(config.w3[k][2 * p + f] * a2[s][k] for k in range(CHANNELS))
    masks = [0, 0]
    for q in range(QUBITS):
        for f in range(2):
            if requant(sums[q][f] + config.b3[f], config.s3) > 0:
                masks[f] |= 1 << q
    return masks[0], masks[1]


def predecode(words, rounds):
    """words: the 117 config words. rounds: events of r, r-1, r-2, each a
    120-bit site vector or an (x_word, z_word) pair. Returns (x_flips, z_flips)."""
    config = Config(words)
    vectors = [sites_from_types(*r) if isinstance(r, tuple) else r for r in rounds]
    a1 = layer1(config, vectors)
    a2 = layer2(config, a1)
    return layer3(config, a2)
