import struct

DIST_INF = 0x7F800000
NEGATIVE_ZERO = 0x80000000
QUIET_NAN = 0x7FC00000
INST_NONE = 0xFFFFF


def clean_dist(raw):
    if (raw >> 23) & 0xFF == 0xFF and raw & 0x7FFFFF:
        return DIST_INF
    if raw & 0x80000000:
        return 0
    return raw


def to_bits(number):
    return struct.unpack("<I", struct.pack("<f", number))[0]


def to_float(raw):
    return struct.unpack("<f", struct.pack("<I", raw & 0xFFFFFFFF))[0]


def is_nan(raw):
    return (raw >> 23) & 0xFF == 0xFF and raw & 0x7FFFFF != 0


def add(bound, increment):
    # rounding to single precision can land below the bound for tiny increments
    raw = to_bits(to_float(bound) + increment)
    return max(raw, bound)
