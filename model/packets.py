"""Packet formats of the syndrome and correction ports."""

ROUND = 0
CONFIG = 1
SWAP = 2
RESERVED = 3

X_FLIPS = 0
Z_FLIPS = 1
X_COMMIT = 2
Z_COMMIT = 3
STATUS = 4

MASK_60 = (1 << 60) - 1
MASK_121 = (1 << 121) - 1


# SYNDROME PORT

def round_packet(x_events, z_events):
    return ROUND << 126 | (z_events & MASK_60) << 60 | (x_events & MASK_60)


def config_packet(address, data):
    return CONFIG << 126 | (address & 0x7F) << 64 | (data & ((1 << 64) - 1))


def swap_packet():
    return SWAP << 126


def reserved_packet(payload=0):
    return RESERVED << 126 | (payload & ((1 << 126) - 1))


def decode_syndrome(packet):
    """Return (type, fields) with the fields that the block reads."""
    kind = packet >> 126 & 3
    if kind == ROUND:
        return kind, dict(x=packet & MASK_60, z=packet >> 60 & MASK_60)
    if kind == CONFIG:
        return kind, dict(address=packet >> 64 & 0x7F, data=packet & ((1 << 64) - 1))
    return kind, {}


# CORRECTION PORT

def flip_packet(z_flips, round_number, mask):
    kind = Z_FLIPS if z_flips else X_FLIPS
    return kind << 125 | (round_number & 15) << 121 | (mask & MASK_121)


def commit_packet(z_engine, window, mask):
    kind = Z_COMMIT if z_engine else X_COMMIT
    return kind << 125 | (window & 15) << 121 | (mask & MASK_121)


def status_packet(accepted, round_number):
    return STATUS << 125 | (round_number & 0xFFFF) << 16 | (1 if accepted else 0)


def decode_correction(packet):
    """Return (kind, fields); a packet with bits set outside its fields raises ValueError."""
    kind = packet >> 125 & 7
    if kind in (X_FLIPS, Z_FLIPS):
        fields = dict(round=packet >> 121 & 15, mask=packet & MASK_121)
        rebuilt = flip_packet(kind == Z_FLIPS, fields["round"], fields["mask"])
    elif kind in (X_COMMIT, Z_COMMIT):
        fields = dict(window=packet >> 121 & 15, mask=packet & MASK_121)
        rebuilt = commit_packet(kind == Z_COMMIT, fields["window"], fields["mask"])
    elif kind == STATUS:
        fields = dict(accepted=packet & 1, round=packet >> 16 & 0xFFFF)
        rebuilt = status_packet(fields["accepted"], fields["round"])
    else:
        raise ValueError(f"unknown correction kind {kind}")
    if rebuilt != packet:
        raise ValueError(f"kind {kind} packet has bits outside its fields: {packet:032x}")
    return kind, fields
