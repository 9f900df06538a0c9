"""Cycle count of one round of the pre-decoder, as the sequencer schedules it."""

import math

SITES = 120
TOKEN_LEAD = 3          # weight address to site 0 input
PIPELINE = 6            # last operand read to activation write
PREFILL_ROWS = 3        # window rows before the first layer-2 pass
COLUMNS = 12
LAYER2_STEPS = 72
LAYER3_STEPS = 8
OUTPUT_TAIL = 7         # last layer-3 read to the last flip written


def passes(sites):
    return math.ceil(SITES / sites)


def layer_cycles(sites, length):
    """Token run of every pass plus the drain of the last site's pipeline."""
    return passes(sites) * length + TOKEN_LEAD + (sites - 1) + PIPELINE + 1


def layer3_cycles(sites):
    last_site = SITES - 1 - sites * (passes(sites) - 1)
    last_read = TOKEN_LEAD + max(LAYER3_STEPS, sites) * (passes(sites) - 1) + 7 + last_site
    return last_read + OUTPUT_TAIL + 1


def round_cycles(sites):
    idle = 1
    layer1 = layer_cycles(sites, max(9, sites))
    prefill = PREFILL_ROWS * COLUMNS
    layer2 = layer_cycles(sites, LAYER2_STEPS)
    return idle + layer1 + prefill + layer2 + layer3_cycles(sites)


def round_accesses(sites):
    """Bank accesses of one round: every layer-2 and layer-3 step reads a weight
    word, and each activation bank is written and read once a site."""
    return {
        "weight_reads": passes(sites) * (LAYER2_STEPS + LAYER3_STEPS),
        "layer1_writes": SITES,
        "layer1_reads": SITES,
        "layer2_writes": SITES,
        "layer2_reads": SITES,
    }


if __name__ == "__main__":
    for sites in (6, 8, 10, 12, 16):
        accesses = round_accesses(sites)
        print(f"S={sites:2d} lanes={8 * sites:3d} round_cycles={round_cycles(sites)}"
              f" weight_reads={accesses['weight_reads']}")
