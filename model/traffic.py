import math

import arith

LEVELS = tuple(2 * i - 7 for i in range(8))


def gray(index):
    return index ^ (index >> 1)


def pack_sample(i_part, q_part):
    return arith.unsigned(i_part, 8) | (arith.unsigned(q_part, 8) << 8)


# eight levels per axis with Maxwell-Boltzmann weights, plus Gaussian noise
class Constellation:

    def __init__(self, spacing=14.0, noise=5.0, shaping=0.04):
        self.spacing = spacing
        self.noise = noise
        self.weights = [math.exp(-shaping * level * level) for level in LEVELS]

    def axis(self, rng):
        index = rng.choices(range(8), weights=self.weights)[0]
        value = round(LEVELS[index] * self.spacing + rng.gauss(0.0, self.noise))
        return arith.clamp(value, -128, 127), gray(index)

    def symbol(self, rng):
        i_part, i_bits = self.axis(rng)
        q_part, q_bits = self.axis(rng)
        return pack_sample(i_part, q_part), i_bits | (q_bits << 3)


def decision(part, spacing):
    index = arith.clamp(round((part / spacing + 7) / 2), 0, 7)
    return gray(index)


# bits of the nearest constellation point, so that the counts still describe the samples
class Uniform:
    def __init__(self, values=None, spacing=14.0):
        self.values = values
        self.spacing = spacing

    def part(self, rng):
        if self.values is None:
            return rng.randrange(-128, 128)
        return rng.choice(self.values)

    def symbol(self, rng):
        i_part = self.part(rng)
        q_part = self.part(rng)
        bits = decision(i_part, self.spacing) | (decision(q_part, self.spacing) << 3)
        return pack_sample(i_part, q_part), bits


# one sample, with the decided bits in random_bits drawn at random
class Fixed:

    def __init__(self, i_part, q_part, bits, random_bits=0):
        self.word = pack_sample(i_part, q_part)
        self.bits = bits
        self.random_bits = random_bits

    def symbol(self, rng):
        if self.random_bits:
            return self.word, self.bits ^ (rng.getrandbits(6) & self.random_bits)
        return self.word, self.bits


class Traffic:

    def __init__(self, valid=1.0, pilot_period=None, pilot_phase=0, pilot_chance=0.0, symbols=None,
                 neighbors=None, lane_symbols=None, neighbor_symbols=None, errors=0.0, dec_noise=True,
                 pattern=None, hold_idle=True):
        self.valid = valid
        self.pilot_period = pilot_period
        self.pilot_phase = pilot_phase
        self.pilot_chance = pilot_chance
        self.symbols = symbols or Constellation()
        self.neighbors = neighbors or self.symbols
        self.lane_symbols = lane_symbols
        self.neighbor_symbols = neighbor_symbols
        self.errors = errors
        self.dec_noise = dec_noise
        self.pattern = pattern
        self.hold_idle = hold_idle

    def flags(self, k, rng):
        if self.pattern is not None:
            return self.pattern(k)
        if self.pilot_period and k % self.pilot_period == self.pilot_phase:
            return 1, 1
        if self.valid < 1.0 and rng.random() >= self.valid:
            return 0, 0
        if self.pilot_chance and rng.random() < self.pilot_chance:
            return 1, 1
        return 1, 0

    def slot(self, k, lanes, rng, previous):
        valid, pilot = self.flags(k, rng)
        if not valid and self.hold_idle and previous is not None:
            return valid, pilot, previous[0], previous[1], previous[2], previous[3]
        cr_data = 0
        bits = 0
        for lane in range(lanes):
            for p in (0, 1):
                source = self.symbols
                if self.lane_symbols is not None:
                    source = self.lane_symbols.get((p, lane), source)
                word, symbol_bits = source.symbol(rng)
                cr_data |= word << (32 * lane + 16 * p)
                bits |= symbol_bits << (12 * lane + 6 * p)
        neighbor_words = []
        for side in range(2):
            word = 0
            for p in (0, 1):
                source = self.neighbors
                if self.neighbor_symbols is not None:
                    source = self.neighbor_symbols.get((p, side), self.neighbor_symbols.get(p, source))
                sample_word, _ = source.symbol(rng)
                word |= sample_word << (16 * p)
            neighbor_words.append(word)
        return valid, pilot, cr_data, neighbor_words[0], neighbor_words[1], bits


class Idle(Traffic):
    def __init__(self):
        super().__init__(valid=0.0, dec_noise=False)

    def slot(self, k, lanes, rng, previous):
        if previous is not None:
            return 0, 0, previous[0], previous[1], previous[2], previous[3]
        return 0, 0, 0, 0, 0, 0
