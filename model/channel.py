# ============================================================================
# channel.py
# PAM4 channel with reflections, quantized to 7 bits
# ============================================================================

import numpy as np

LANES = 64
SAMPLE_MIN = -64
SAMPLE_MAX = 63

# Channel coefficients are integers in units of 1/256 of a sample step, so the
# samples do not depend on floating-point rounding.
COEFFICIENT_UNIT = 256


def pam4_symbols(seed, count):
    rng = np.random.RandomState(seed)
    return rng.randint(0, 4, size=count).astype(np.int64)


def channel_samples(symbols, cursors, noise_span, seed):
    """x[n] = sat7(round(sum of c * level(a[n - delay]) + noise) / 256)."""
    levels = 2 * symbols - 3
    total = np.zeros(levels.size, dtype=np.int64)
    for delay, coefficient in cursors.items():
        if delay == 0:
            total += coefficient * levels
        else:
            total[delay:] += coefficient * levels[:-delay]
    if noise_span:
        rng = np.random.RandomState(seed)
        for _ in range(4):
            total += rng.randint(-noise_span, noise_span + 1, size=levels.size)
    samples = (total + COEFFICIENT_UNIT // 2) // COEFFICIENT_UNIT
    return np.clip(samples, SAMPLE_MIN, SAMPLE_MAX)


class ChannelSource:
    """Sample vectors for stimulus lines; zero before the first traffic line."""

    def __init__(self, first_line, vectors, cursors, noise_span, seed):
        self.first_line = first_line
        self.symbols = pam4_symbols(seed, vectors * LANES)
        self.samples = channel_samples(self.symbols, cursors, noise_span, seed + 1)
        self.samples = self.samples.reshape(vectors, LANES)

    def __call__(self, line):
        index = line - self.first_line
        if index < 0:
            return np.zeros(LANES, dtype=np.int64)
        return self.samples[index % len(self.samples)]

    def symbol_vector(self, line):
        index = line - self.first_line
        return self.symbols[index * LANES:(index + 1) * LANES]


class PatternSource:
    """Sample vectors from a function of the line, for directed phases."""

    def __init__(self, function):
        self.function = function

    def __call__(self, line):
        return np.asarray(self.function(line), dtype=np.int64)
