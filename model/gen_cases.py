import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import network
import union_find

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")

# BENCH COMMANDS
OP_HEADER = 0xC1
OP_SEND = 0x01
OP_IDLE = 0x02
OP_READY = 0x03
OP_RESET = 0x04
OP_DRAIN = 0x05
OP_STALL = 0x06
OP_WAIT = 0x07
OP_FIGURE = 0x08
OP_NOTE = 0x09
OP_STALLS = 0x0A
OP_EPOCH = 0xE0
OP_PACKET = 0xF0

READY_HIGH = 0
READY_LOW = 1
READY_RANDOM = 2

KINDS = 5
WORDS = 117
ROUND_CYCLES = 1200     # a round in the pre-decoder, with margin
WINDOW_CYCLES = 60000   # a dense union-find window, with margin


# SYNDROME PACKETS

def round_packet(x_events, z_events):
    return z_events << 60 | x_events


def config_packet(address, data):
    return 1 << 126 | address << 64 | data


def swap_packet():
    return 2 << 126


def reserved_packet(payload):
    return 3 << 126 | payload


# REFERENCE STREAM

def toggles(flips, z_type):
    """Stabilizers of one type that a qubit mask toggles, as a 60-bit word."""
    word = 0
    for index, (y, x) in enumerate(union_find.stabilizers(z_type)):
        for _, q in network.corners(y, x):
            if flips >> q & 1:
                word ^= 1 << index
    return word


def reference(packets):
    """Correction packets by kind for the syndrome packets of one reset epoch."""
    banks = [[0] * WORDS, [0] * WORDS]
    written = [set(), set()]
    shadow = 1
    schedule = []       # (first round, words) of every accepted swap
    rounds = []
    output = [[] for _ in range(KINDS)]
    for packet in packets:
        kind = packet >> 126 & 3
        if kind == 0:
            rounds.append((packet & (1 << 60) - 1, packet >> 60 & (1 << 60) - 1))
        elif kind == 1:
            address = packet >> 64 & 127
            if address < WORDS:
                banks[shadow][address] = packet & (1 << 64) - 1
                written[shadow].add(address)
        elif kind == 2:
            first = len(rounds) & 0xFFFF
            if len(written[shadow]) == WORDS:
                schedule.append((len(rounds), list(banks[shadow])))
                shadow ^= 1
                output[4].append(4 << 125 | first << 16 | 1)
            else:
                output[4].append(4 << 125)

    x_residual = []
    z_residual = []
    for r, (x_events, z_events) in enumerate(rounds):
        words = None
        for first, bank in schedule:
            if first <= r:
                words = bank
        x_flips = z_flips = 0
        if words is not None:
            history = [rounds[r - t] if r - t >= 0 else (0, 0) for t in range(3)]
            x_flips, z_flips = network.predecode(words, history)
        tag = (r & 15) << 121
        output[0].append(0 << 125 | tag | x_flips)
        output[1].append(1 << 125 | tag | z_flips)
        x_residual.append(x_events ^ toggles(z_flips, 0))
        z_residual.append(z_events ^ toggles(x_flips, 1))

    for window, mask in union_find.run_stream(0, x_residual):
        output[2].append(2 << 125 | (window & 15) << 121 | mask)
    for window, mask in union_find.run_stream(1, z_residual):
        output[3].append(3 << 125 | (window & 15) << 121 | mask)
    return output


# CASE BUILDER

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.commands = []
        self.epochs = []
        self.budget = 0

    def command(self, op, argument=0, data=0):
        self.commands.append((op, argument, data))

    def note(self, text):
        data = int.from_bytes(text[:16].encode().rjust(16, b"\0"), "big")
        self.command(OP_NOTE, 0, data)

    def reset(self, cycles=20, offer_next=False, expect_stall=False):
        self.command(OP_RESET, cycles | expect_stall << 30 | offer_next << 31)
        self.epochs.append([])
        self.budget += cycles + 10

    def send(self, packet):
        self.command(OP_SEND, 0, packet)
        self.epochs[-1].append(packet)
        self.budget += 2

    def stall(self, packet, limit=64):
        self.command(OP_STALL, limit, packet)
        self.epochs[-1].append(packet)
        self.budget += limit

    def idle(self, cycles):
        self.command(OP_IDLE, cycles)
        self.budget += cycles

    def ready(self, mode, percent=100, hold=0):
        self.command(OP_READY, mode | percent << 8 | (hold // 16) << 16)
        self.budget += hold

    def rounds_sent(self):
        return sum(1 for packet in self.epochs[-1] if packet >> 126 == 0)

    def drain(self, dense_windows=0):
        rounds = self.rounds_sent()
        limit = ROUND_CYCLES * 2 * rounds + WINDOW_CYCLES * (2 + dense_windows) + 20000
        self.command(OP_DRAIN, limit // 16)
        self.budget += limit

    def wait_kind(self, kind, count, limit):
        self.command(OP_WAIT, count | (limit // 1024) << 16 | kind << 28)
        self.budget += limit

    def figure(self, first_round, last_round, first_window, last_window):
        self.command(OP_FIGURE, 0, first_round | last_round << 16 | first_window << 32 | last_window << 48)

    def stalls(self, minimum):
        self.command(OP_STALLS, minimum)

    def load(self, words, skip=()):
        for address, word in enumerate(words):
            if address not in skip:
                self.send(config_packet(address, word))

    def write(self, path):
        lines = ["// generated by model/gen_cases.py, case " + self.name]
        body = []
        for op, argument, data in self.commands:
            body.append(op << 160 | argument << 128 | data)
        tails = []
        for packets in self.epochs:
            expected = reference(packets)
            counts = 0
            for kind in range(KINDS):
                counts |= len(expected[kind]) << 16 * kind
            tails.append(OP_EPOCH << 160 | counts)
            for kind in range(KINDS):
                for packet in expected[kind]:
                    tails.append((OP_PACKET | kind) << 160 | packet)
        watchdog = 2 * self.budget + 100000
        header = OP_HEADER << 160 | watchdog << 64 | len(self.epochs) << 32 | len(body)
        for word in [header] + body + tails:
            lines.append(f"{word:042x}")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return len(lines) - 1


# CONFIGURATIONS

def pack_bytes(values):
    word = 0
    for c, value in enumerate(values):
        word |= (value & 0xFF) << 8 * c
    return word


def pack_biases(b1, b2, b3, s1, s2, s3):
    biases = list(b1) + list(b2) + list(b3)
    words = []
    for index in range(0, 18, 2):
        words.append((biases[index] & 0xFFFFFF) | (biases[index + 1] & 0xFFFFFF) << 32)
    words.append(s1 | s2 << 8 | s3 << 16)
    return words


def config_words(w1, w2, w3, b1, b2, b3, s1, s2, s3):
    words = [pack_bytes(w) for w in w1] + [pack_bytes(w) for w in w2] + [pack_bytes(w) for w in w3]
    return words + pack_biases(b1, b2, b3, s1, s2, s3)


def decoder_config(rng, spread=1):
    """Channel 0 passes each site's event through and flips a qubit when two
    of its stabilizers fire. The other channels add random terms of the given
    weight so that every lane, tap and bias carries a value."""
    def noise(limit):
        return rng.randint(-limit * spread, limit * spread)
    w1 = [[0] + [noise(12) for _ in range(7)] for _ in range(27)]
    w1[4][0] = 16
    w2 = [[noise(2) if k else 0] + [noise(4) for _ in range(7)] for tap in range(9) for k in range(8)]
    w2[8 * 4][0] = 16
    w3 = [[8] * 8] + [[noise(1) for _ in range(8)] for _ in range(7)]
    b1 = [0] + [noise(20) for _ in range(7)]
    b2 = [noise(10) for _ in range(8)]
    b3 = [-40 + noise(4), -40 + noise(4)]
    return config_words(w1, w2, w3, b1, b2, b3, 2, 4, 2)


def silent_config():
    """A network that never flips: layer 3 sits at its negative bias."""
    zero8 = [0] * 8
    return config_words([zero8] * 27, [zero8] * 72, [zero8] * 8, zero8, zero8, [-1, -1], 0, 0, 0)


# EVENT STREAMS

def neighbours_of(q, z_type):
    result = []
    for index, (y, x) in enumerate(union_find.stabilizers(z_type)):
        if q in [qubit for _, qubit in network.corners(y, x)]:
            result.append(index)
    return result


class Noise:
    """Data and measurement errors at rate p, turned into detection events."""

    def __init__(self, rng, rate):
        self.rng = rng
        self.rate = rate
        self.x_measured = 0
        self.z_measured = 0
        self.x_errors = 0   # X errors on data qubits, seen by Z stabilizers
        self.z_errors = 0

    def next(self):
        rng = self.rng
        for q in range(121):
            if rng.random() < self.rate:
                self.x_errors ^= 1 << q
            if rng.random() < self.rate:
                self.z_errors ^= 1 << q
        x_state = toggles(self.z_errors, 0)
        z_state = toggles(self.x_errors, 1)
        for s in range(60):
            if rng.random() < self.rate:
                x_state ^= 1 << s
            if rng.random() < self.rate:
                z_state ^= 1 << s
        x_events = x_state ^ self.x_measured
        z_events = z_state ^ self.z_measured
        self.x_measured = x_state
        self.z_measured = z_state
        return x_events, z_events


def random_bits(rng, density, bits=60):
    word = 0
    for index in range(bits):
        if rng.random() < density:
            word |= 1 << index
    return word


# CASES

def send_rounds(case, count, source):
    for _ in range(count):
        case.send(round_packet(*source()))


def case_workload(seed):
    case = Case("workload", seed)
    rng = case.random
    noise = Noise(rng, 0.004)
    case.reset(20)
    case.load(decoder_config(rng))
    case.send(swap_packet())
    send_rounds(case, 55, noise.next)
    case.drain()
    case.figure(8, 54, 1, 3)
    case.idle(400)
    return case


def case_config_swap(seed):
    case = Case("config_swap", seed)
    rng = case.random
    noise = Noise(rng, 0.004)
    first = decoder_config(rng)
    second = decoder_config(rng)
    third = decoder_config(rng)
    case.reset(20)

    # swap on an incomplete bank, then complete it
    case.load(first, skip={57})
    case.send(reserved_packet(rng.getrandbits(120)))
    case.send(config_packet(121, rng.getrandbits(64)))
    case.send(swap_packet())
    case.send(config_packet(57, first[57]))
    case.send(swap_packet())

    # one map for each physical bank
    case.send(config_packet(3, second[3]))
    case.send(swap_packet())
    send_rounds(case, 4, noise.next)
    case.load(second)

    # swap while the lane array lags, second set right behind it
    case.ready(READY_LOW, hold=6000)
    send_rounds(case, 6, noise.next)
    case.send(swap_packet())
    case.load(third)
    send_rounds(case, 5, noise.next)
    case.send(swap_packet())
    send_rounds(case, 7, noise.next)

    # a write right behind a swap, with no round after it
    case.send(swap_packet())
    case.send(config_packet(5, rng.getrandbits(64)))
    case.idle(50)
    send_rounds(case, 4, noise.next)
    case.send(swap_packet())
    send_rounds(case, 7, noise.next)
    case.drain()
    case.idle(400)
    return case


def case_reset_traffic(seed):
    case = Case("reset_traffic", seed)
    rng = case.random
    noise = Noise(rng, 0.004)
    first = decoder_config(rng)
    second = decoder_config(rng)
    third = decoder_config(rng)
    case.reset(16)
    case.load(first)
    case.send(swap_packet())
    case.load(second)
    send_rounds(case, 6, noise.next)
    case.send(swap_packet())

    # the pending swap holds the writes, so the skid buffer fills
    for address in range(12):
        case.stall(config_packet(address, third[address]))
        case.stall(round_packet(*noise.next()))
    case.reset(16, offer_next=True, expect_stall=True)

    # a round in the first cycle after reset, then a bank that must still
    # miss word 0, because the buffered write of word 0 died with the reset
    noise = Noise(rng, 0.004)
    send_rounds(case, 1, noise.next)
    case.load(third, skip={0})
    case.send(swap_packet())
    case.send(config_packet(0, third[0]))
    case.send(swap_packet())
    send_rounds(case, 32, noise.next)
    case.drain()
    case.idle(400)
    return case


def case_reset_phase(seed):
    case = Case("reset_phase", seed)
    rng = case.random
    case.reset(20)
    for step in range(4):
        noise = Noise(rng, 0.01)
        case.load(decoder_config(rng))
        case.send(swap_packet())
        case.ready(READY_LOW if step % 2 == 0 else READY_RANDOM, percent=30)
        send_rounds(case, 3, noise.next)
        case.idle(1500 + rng.randrange(2000))
        case.reset(16 + rng.randrange(8))
    case.ready(READY_RANDOM, percent=50)
    noise = Noise(rng, 0.01)
    case.load(decoder_config(rng))
    case.send(swap_packet())
    send_rounds(case, 22, noise.next)
    case.drain()
    case.idle(400)
    return case


def case_backpressure(seed):
    case = Case("backpressure", seed)
    rng = case.random
    noise = Noise(rng, 0.004)
    case.reset(20)
    case.load(decoder_config(rng))
    case.send(swap_packet())
    case.ready(READY_LOW, hold=3000)
    send_rounds(case, 264, noise.next)
    case.stalls(500)
    case.drain()
    case.idle(400)
    return case


def case_overrun(seed):
    case = Case("overrun", seed)
    rng = case.random
    case.reset(20)
    case.load(silent_config())
    case.send(swap_packet())
    send_rounds(case, 44, lambda: (random_bits(rng, 0.3), random_bits(rng, 0.3)))
    case.drain(dense_windows=6)
    case.idle(400)
    return case


def case_density(seed):
    case = Case("density", seed)
    rng = case.random
    full = (1 << 60) - 1
    case.reset(20)
    case.load(decoder_config(rng))
    case.send(swap_packet())
    pattern = [(0, 0)] * 4 + [(full, full)] + [(0, 0)] * 3 + [(full, 0), (0, full)]
    pattern += [(random_bits(rng, 0.5), random_bits(rng, 0.5)) for _ in range(2)]
    pattern += [(0, 0)] * 10 + [(full, full)] * 2 + [(0, 0)] * 11
    for x_events, z_events in pattern:
        case.send(round_packet(x_events, z_events))
    case.drain(dense_windows=2)
    case.idle(400)
    return case


CASES = {
    "workload": (case_workload, 3),
    "config_swap": (case_config_swap, 4),
    "reset_traffic": (case_reset_traffic, 5),
    "reset_phase": (case_reset_phase, 6),
    "backpressure": (case_backpressure, 7),
    "overrun": (case_overrun, 8),
    "density": (case_density, 9),
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors from the reference model.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=CASES_DIR)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.names or sorted(CASES):
        build, seed = CASES[name]
        case = build(seed)
        words = case.write(os.path.join(arguments.out, name + ".hex"))
        print(f"{name}: {len(case.commands)} commands, {len(case.epochs)} epochs, {words} words")


if __name__ == "__main__":
    main()
