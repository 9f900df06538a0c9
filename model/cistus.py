"""Transaction-level model of the whole block: syndrome packets in, correction packets out."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import network
import packets
import union_find

RESET = "reset"
WORDS = network.WORDS


# GEOMETRY

def _corner_masks(z_type):
    """For each stabilizer of one type, the mask of the data qubits at its corners."""
    masks = []
    for (y, x) in union_find.stabilizers(z_type):
        mask = 0
        for _, q in network.corners(y, x):
            mask |= 1 << q
        masks.append(mask)
    return masks


X_CORNERS = _corner_masks(0)
Z_CORNERS = _corner_masks(1)


def toggles(flips, corner_masks):
    word = 0
    for index, mask in enumerate(corner_masks):
        if bin(flips & mask).count("1") & 1:
            word |= 1 << index
    return word


def residual(x_events, z_events, x_flips, z_flips):
    """A Z flip toggles the X stabilizers at its qubit, an X flip the Z ones."""
    return x_events ^ toggles(z_flips, X_CORNERS), z_events ^ toggles(x_flips, Z_CORNERS)


# ONE RUN BETWEEN RESETS

class Run:
    def __init__(self):
        self.banks = [[None] * WORDS, [None] * WORDS]
        self.active = 0
        self.rounds = []            # (x_events, z_events)
        self.weights = []           # (first round, words), in order
        self.status = []

    def take(self, packet):
        kind, fields = packets.decode_syndrome(packet)
        if kind == packets.ROUND:
            self.rounds.append((fields["x"], fields["z"]))
        elif kind == packets.CONFIG:
            if fields["address"] < WORDS:
                self.banks[1 - self.active][fields["address"]] = fields["data"]
        elif kind == packets.SWAP:
            shadow = self.banks[1 - self.active]
            first = len(self.rounds)
            accepted = all(word is not None for word in shadow)
            self.status.append(packets.status_packet(accepted, first))
            if accepted:
                self.weights.append((first, list(shadow)))
                self.active = 1 - self.active

    def words_for(self, round_number):
        words = None
        for first, bank in self.weights:
            if first <= round_number:
                words = bank
        return words

    def outputs(self):
        """Expected packets of this run, a list per kind, each in order."""
        result = {kind: [] for kind in range(5)}
        residual_x = []
        residual_z = []
        zero = (0, 0)
        for r, (x_events, z_events) in enumerate(self.rounds):
            words = self.words_for(r)
            if words is None:
                x_flips = z_flips = 0
            else:
                history = [self.rounds[r - t] if r - t >= 0 else zero for t in range(3)]
                x_flips, z_flips = network.predecode(words, history)
            result[packets.X_FLIPS].append(packets.flip_packet(False, r, x_flips))
            result[packets.Z_FLIPS].append(packets.flip_packet(True, r, z_flips))
            x_left, z_left = residual(x_events, z_events, x_flips, z_flips)
            residual_x.append(x_left)
            residual_z.append(z_left)
        for window, mask in union_find.run_stream(0, residual_x):
            result[packets.X_COMMIT].append(packets.commit_packet(False, window, mask))
        for window, mask in union_find.run_stream(1, residual_z):
            result[packets.Z_COMMIT].append(packets.commit_packet(True, window, mask))
        result[packets.STATUS] = list(self.status)
        return result


def run(stream):
    """stream: syndrome packets (ints) with RESET between runs. Returns one dict
    of expected packets per kind for every run, the first run starting at the
    first reset.

    A RESET stands for a whole reset at the ports, with edges A and B as in
    Cistus-QEC interface, section Reset. A packet taken at edge A+1 or earlier
    belongs to the run before, which delivers nothing after edge A+1. None is
    taken at edges A+2 to B+2, and a packet offered through the reset is taken
    at edge B+3 as the first of the new run. The stream holds each packet
    once, in the run that keeps it."""
    runs = []
    current = None
    for item in stream:
        if item == RESET:
            current = Run()
            runs.append(current)
        elif current is not None:
            current.take(item)
    return [each.outputs() for each in runs]


# RANDOM STREAM

def random_stream(seed, rounds, density=0.02):
    """Reset, a refused swap, a full bank, an accepted swap and random rounds."""
    rng = random.Random(seed)
    stream = [RESET, packets.swap_packet()]
    for address in range(WORDS + 3):
        stream.append(packets.config_packet(address, rng.getrandbits(64)))
    stream.append(packets.reserved_packet(rng.getrandbits(32)))
    for r in range(rounds):
        if r == 2:
            stream.append(packets.swap_packet())
            stream.append(packets.config_packet(rng.randrange(WORDS), rng.getrandbits(64)))
        x_events = sum(1 << s for s in range(60) if rng.random() < density)
        z_events = sum(1 << s for s in range(60) if rng.random() < density)
        stream.append(packets.round_packet(x_events, z_events))
    return stream


def main():
    parser = argparse.ArgumentParser(description="Expected correction packets for a random stream.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=44)
    args = parser.parse_args()
    stream = random_stream(args.seed, args.rounds)
    for number, expected in enumerate(run(stream)):
        for kind in range(5):
            print(f"run {number} kind {kind}: {len(expected[kind])} packets")
            for packet in expected[kind]:
                print(f"  {packet:032x}")


if __name__ == "__main__":
    main()
