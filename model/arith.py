LOG_FRACTION = (0, 1, 3, 4, 5, 7, 8, 9, 10, 11, 13, 14, 15, 16, 17, 18,
                19, 20, 21, 22, 22, 23, 24, 25, 26, 27, 27, 28, 29, 30, 31, 31)

VISIT_LIMIT = 1023
ONES_LIMIT = 511
BITS = 6


def clamp(value, low, high):
    return max(low, min(high, value))


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def unsigned(value, width):
    return value & ((1 << width) - 1)


# data path

def scale(sample, factor):
    return clamp((sample * factor) // 32, -128, 127)


def quantize(previous, centre, following, centre_thresholds, neighbor_thresholds):
    low = sum(1 for threshold in neighbor_thresholds if previous >= threshold)
    middle = sum(1 for threshold in centre_thresholds if centre >= threshold)
    high = sum(1 for threshold in neighbor_thresholds if following >= threshold)
    return 64 * low + 4 * middle + high


def lane_sum(entry_i, entry_q):
    return tuple(clamp(a + b, -31, 31) for a, b in zip(entry_i, entry_q))


# table rows and entries

def pack_entry(llrs):
    word = 0
    for n, llr in enumerate(llrs):
        word |= unsigned(llr, 5) << (5 * n)
    return word


def unpack_entry(word):
    return tuple(signed(word >> (5 * n), 5) for n in range(BITS))


def pack_row(even, odd):
    return pack_entry(even) | (pack_entry(odd) << 30)


def unpack_row(word):
    return unpack_entry(word & ((1 << 30) - 1)), unpack_entry(word >> 30)


# count stores

def count_update(entry, bits):
    visits, ones = entry
    visits += 1
    ones = tuple(o + b for o, b in zip(ones, bits))
    if visits > VISIT_LIMIT or max(ones) > ONES_LIMIT:
        visits //= 2
        ones = tuple(o // 2 for o in ones)
    return visits, ones


def pack_counts(entry):
    visits, ones = entry
    word = visits
    for n, count in enumerate(ones):
        word |= count << (10 + 9 * n)
    return word


ZERO_COUNTS = (0, (0,) * BITS)


# refresh conversion

def log_count(count):
    x = 2 * count + 1
    exponent = x.bit_length() - 1
    if exponent >= 5:
        fraction = (x >> (exponent - 5)) & 31
    else:
        fraction = (x << (5 - exponent)) & 31
    return 32 * exponent + LOG_FRACTION[fraction]


def refresh_llr(visits, ones):
    difference = log_count(visits - ones) - log_count(ones)
    return clamp((difference + 8) // 16, -15, 15)


def refresh_entry(entry):
    visits, ones = entry
    return tuple(refresh_llr(visits, o) for o in ones)
