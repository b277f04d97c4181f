"""PAM4 test channel for the equalizer: four Stokes channels with mixing, ISI, beat and noise."""

import math
import random
from dataclasses import dataclass

import numpy as np

CHANNELS = 4
STEPS = 8
LEVELS = np.array((-24, -8, 8, 24))


class Source:
    """Seeded pseudo-random numbers drawn from random.random() alone.

    Python keeps that sequence stable across versions, which numpy does not promise for its
    distributions, so the vectors regenerate the same on another installation.
    """

    def __init__(self, seed):
        self.random = random.Random(seed)

    def uniform(self, low, high, size):
        return np.array([low + (high - low) * self.random.random() for _ in range(size)])

    def integers(self, low, high, size):
        return np.array([low + int((high - low) * self.random.random()) for _ in range(size)], dtype=np.int64)

    def signs(self, size):
        return np.where(self.integers(0, 2, size) == 1, 1, -1)

    def normal(self, sigma, size):
        values = []
        while len(values) < size:
            radius = sigma * math.sqrt(-2.0 * math.log(1.0 - self.random.random()))
            angle = 2.0 * math.pi * self.random.random()
            values += [radius * math.cos(angle), radius * math.sin(angle)]
        return np.array(values[:size])


@dataclass(frozen=True)
class Setting:
    gain: tuple
    crosstalk: float
    precursor: float
    postcursor: float
    postcursor_crosstalk: float
    beat: tuple
    noise: float
    seed: int
    words: int = 4000


STREAM_CHANNEL = Setting(
    gain=(0.92, 1.05, 0.97, 0.88),
    crosstalk=0.06,
    precursor=0.05,
    postcursor=0.15,
    postcursor_crosstalk=0.03,
    beat=((0, (0, 1), 0.20), (1, (0, 1), -0.15), (2, (2, 3), 0.15), (3, (2, 3), 0.12),
          (0, (0, 2), -0.08), (3, (1, 3), 0.08)),
    noise=0.6,
    seed=0x1A6A,
)

BEAT_CHANNEL = Setting(
    gain=(0.95, 0.95, 0.95, 0.95),
    crosstalk=0.04,
    precursor=0.03,
    postcursor=0.10,
    postcursor_crosstalk=0.02,
    beat=((0, (0, 1), 0.35), (1, (0, 1), -0.30), (2, (2, 3), 0.35), (3, (2, 3), -0.30),
          (0, (0, 2), 0.25), (1, (1, 3), -0.25)),
    noise=0.5,
    seed=0xBEA7,
)


def mixing(setting, source):
    """Main, precursor and postcursor 4x4 matrices with fixed pseudo-random crosstalk signs."""
    signs = source.signs(3 * CHANNELS * CHANNELS).reshape(3, CHANNELS, CHANNELS)
    spread = source.uniform(0.5, 1.0, 3 * CHANNELS * CHANNELS).reshape(3, CHANNELS, CHANNELS)
    off_diagonal = 1.0 - np.eye(CHANNELS)
    gain = np.diag(setting.gain)

    main = gain + setting.crosstalk * off_diagonal * signs[0] * spread[0]
    precursor = np.eye(CHANNELS) * setting.precursor + 0.3 * setting.crosstalk * off_diagonal * signs[1] * spread[1]
    postcursor = (np.eye(CHANNELS) * setting.postcursor
                  + setting.postcursor_crosstalk * off_diagonal * signs[2] * spread[2])
    return main, precursor, postcursor


def generate(setting=STREAM_CHANNEL, words=None):
    """Samples of shape (words, 8, 4) and the sent level index per time step and channel.

    The channel acts circularly over the stream, so the stream replays without a seam.
    """
    words = setting.words if words is None else words
    source = Source(setting.seed)
    length = words * STEPS
    symbols = source.integers(0, 4, length * CHANNELS).reshape(length, CHANNELS)
    sent = LEVELS[symbols].astype(float)
    main, precursor, postcursor = mixing(setting, source)

    # Linear part, with the precursor from the next symbol
    received = sent @ main.T
    received += np.roll(sent, -1, axis=0) @ precursor.T
    received += np.roll(sent, 1, axis=0) @ postcursor.T

    # Zero-lag beat between channel pairs
    for channel, (a, b), weight in setting.beat:
        received[:, channel] += weight * sent[:, a] * sent[:, b] / 32.0

    received += source.normal(setting.noise, received.size).reshape(received.shape)
    samples = np.clip(np.round(received), -32, 31).astype(np.int64)
    return samples.reshape(words, STEPS, CHANNELS), symbols
