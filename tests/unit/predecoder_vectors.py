"""Writes the pre-decoder unit bench vectors: configurations, swaps, rounds and the model's flips."""
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import network  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))

CONFIG = 1
SWAP = 2
ROUND = 3
EXPECT = 4
WAIT_SWAP = 5
MEASURE = 6
END = 7


def byte(value):
    return value & 0xFF


def pack_weights(rows):
    return [sum(byte(w) << (8 * c) for c, w in enumerate(row)) for row in rows]


def config_words(w1, w2, w3, b1, b2, b3, s1, s2, s3):
    words = pack_weights(w1) + pack_weights(w2) + pack_weights(w3)
    biases = list(b1) + list(b2) + list(b3)
    for i in range(0, 18, 2):
        words.append((biases[i] & 0xFFFFFF) | ((biases[i + 1] & 0xFFFFFF) << 32))
    words.append(s1 | (s2 << 8) | (s3 << 16))
    assert len(words) == network.WORDS
    return words


def zeros(count):
    return [[0] * 8 for _ in range(count)]


def random_config(rng, s1=3, s2=11, s3=9):
    w = lambda n: [[rng.randint(-128, 127) for _ in range(8)] for _ in range(n)]
    return config_words(w(27), w(72), w(8),
                        [rng.randint(-300, 300) for _ in range(8)],
                        [rng.randint(-20000, 20000) for _ in range(8)],
                        [rng.randint(-20000, 20000) for _ in range(2)], s1, s2, s3)


def constant_layer2(values, w3, b3, s3):
    """Layer 1 and 2 weights zero, so every site's layer-2 output is values."""
    return config_words(zeros(27), zeros(72), w3, [0] * 8, values, b3, 0, 0, s3)


def r1_four_partials():
    # Every corner partial is +1; at shift 1 a qubit of four sites gives 4 >> 1 = 2, a flip.
    w3 = zeros(8)
    w3[0] = [1] * 8
    return constant_layer2([1] + [0] * 7, w3, [0, 0], 1)


def r1_opposite_partials():
    # Corner 0 gives +300 and corner 1 gives -200 at shift 0: their sum 100 flips.
    w3 = zeros(8)
    for k in range(3):
        w3[k][0] = 1
        w3[k][1] = 1
    for k in range(2):
        w3[k][2] = -1
        w3[k][3] = -1
    return constant_layer2([100, 100, 100, 0, 0, 0, 0, 0], w3, [0, 0], 0)


def halves(rng):
    # Odd biases at shift 1 put every layer-1 output on an exact half.
    w1 = zeros(27)
    b1 = [2 * rng.randint(-40, 40) + 1 for _ in range(8)]
    w2 = [[rng.randint(-2, 2) for _ in range(8)] for _ in range(72)]
    w3 = [[rng.randint(-3, 3) for _ in range(8)] for _ in range(8)]
    return config_words(w1, w2, w3, b1, [1, -1, 3, -3, 5, -5, 7, -7], [1, -1], 1, 1, 1)


def shifts_zero_and_top(rng):
    base = random_config(rng, s1=0, s2=31, s3=0)
    return base


def saturation(rng):
    w1 = [[rng.choice((-128, 127)) for _ in range(8)] for _ in range(27)]
    w2 = [[rng.choice((-128, 127)) for _ in range(8)] for _ in range(72)]
    w3 = [[rng.choice((-128, 127)) for _ in range(8)] for _ in range(8)]
    return config_words(w1, w2, w3, [3000, -3000] * 4, [100000, -100000] * 4, [0, 0], 0, 2, 0)


def wrapping_bias(rng):
    # Layer-1 bias just under 2^23: any positive sum wraps the accumulator negative.
    w1 = [[rng.randint(0, 127) for _ in range(8)] for _ in range(27)]
    w2 = [[rng.randint(-128, 127) for _ in range(8)] for _ in range(72)]
    w3 = [[rng.randint(-128, 127) for _ in range(8)] for _ in range(8)]
    b1 = [0x7FFFFF - 10, 0x7FFFFF, -0x800000, 0x7FFF00, 5, -5, 0x7FFFFF, 0]
    b3 = [0x7FFFFF, -0x800000]
    return config_words(w1, w2, w3, b1, [0] * 8, b3, 16, 8, 8)


class Stream:
    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.rounds = []          # site vectors, every round so far
        self.active = None
        self.pending = None

    def emit(self, op, payload=0):
        self.lines.append((op << 248) | payload)

    def configure(self, words):
        for address, word in enumerate(words):
            self.emit(CONFIG, (address << 64) | word)
        # words past 116 are ignored by the contract and must change nothing
        self.emit(CONFIG, (117 << 64) | 0xDEADBEEF)
        self.pending = words

    def swap(self, hold=False):
        self.emit(SWAP)
        if hold:
            self.emit(WAIT_SWAP)
        self.active = self.pending

    def round(self, density=0.1):
        vector = sum(1 << s for s in range(network.SITES) if self.rng.random() < density)
        self.rounds.append(vector)
        x_word, z_word = network.types_from_sites(vector)
        self.emit(ROUND, x_word | (z_word << 60))
        if self.active is None:
            flips = (0, 0)
        else:
            recent = list(reversed(self.rounds[-3:])) + [0] * (3 - min(3, len(self.rounds)))
            flips = network.predecode(self.active, recent)
        self.emit(EXPECT, flips[0] | (flips[1] << 121))
        return flips


def main():
    rng = random.Random(20260)
    stream = Stream(rng)
    counts = []

    def rounds(count, density=0.1):
        for _ in range(count):
            x_flips, z_flips = stream.round(density)
            counts.append(bin(x_flips).count("1") + bin(z_flips).count("1"))

    rounds(2)
    stream.configure(random_config(rng))
    stream.swap()
    rounds(6)
    for words in (r1_four_partials(), r1_opposite_partials(), halves(rng),
                  shifts_zero_and_top(rng), saturation(rng), wrapping_bias(rng)):
        stream.configure(words)
        stream.swap(hold=True)
        rounds(2)
    stream.configure(random_config(rng, s1=2, s2=12, s3=10))
    stream.swap()
    rounds(2, density=0.3)
    stream.emit(MEASURE)
    rounds(4, density=0.05)
    stream.emit(END)

    with open(os.path.join(HERE, "predecoder.hex"), "w") as out:
        out.write("// Generated by tests/unit/predecoder_vectors.py\n")
        for line in stream.lines:
            out.write(f"{line:064x}\n")
    print("flips per round:", counts)


if __name__ == "__main__":
    main()
