"""Bit-accurate model of the Luganville-EQ cluster: forward path and block LMS update."""

import re
import sys
from pathlib import Path

import numpy as np

REPOSITORY = Path(__file__).resolve().parent.parent
PACKAGE = REPOSITORY / "rtl" / "eq_pkg.sv"

STEPS = 8
CHANNELS = 4
TAPS = 3
SNAPSHOTS = 128
PAIRS = ((0, 1), (2, 3), (0, 2), (1, 3), (0, 3), (1, 2))
LEVELS = np.array((-96, -32, 32, 96))

SAMPLE_BITS = 6
TAP_BITS = 6
SUM_BITS = 16
OUT_BITS = 8
COEF_BITS = 32
PARTIAL_BITS = 19
GRADIENT_BITS = 22
CROSS_SHIFT = 5
TAP_SHIFT = 26
COEF_UNIT = 1 << 30


def read_num_cross(path=PACKAGE):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", "", text)
    found = re.findall(r"localparam\s+(?:int\s+)?NUM_CROSS\s*=\s*(\d+)\s*;", text)
    if len(found) != 1:
        raise ValueError(f"{path}: expected one NUM_CROSS localparam, found {len(found)}")
    value = int(found[0])
    if not 2 <= value <= len(PAIRS):
        raise ValueError(f"{path}: NUM_CROSS = {value} is outside 2 to {len(PAIRS)}")
    return value


NUM_CROSS = read_num_cross()


def num_features(num_cross=NUM_CROSS):
    return CHANNELS * TAPS + num_cross


def num_coef(num_cross=NUM_CROSS):
    return CHANNELS * num_features(num_cross)


# Two's complement helpers

def saturate(value, bits):
    limit = 1 << (bits - 1)
    return np.clip(np.asarray(value, dtype=np.int64), -limit, limit - 1)


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((np.asarray(value, dtype=np.int64) + half) & ((1 << bits) - 1)) - half


def to_unsigned(value, bits):
    return int(value) & ((1 << bits) - 1)


def to_signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


# Coefficients and taps

def default_coefficients(num_cross=NUM_CROSS):
    coefficients = np.zeros(num_coef(num_cross), dtype=np.int64)
    for channel in range(CHANNELS):
        coefficients[16 + 5 * channel] = COEF_UNIT
    return coefficients


def taps_of(coefficients):
    # The rounding add needs 33 bits, so int64 holds it without overflow.
    coefficients = np.asarray(coefficients, dtype=np.int64)
    return saturate((coefficients + (1 << (TAP_SHIFT - 1))) >> TAP_SHIFT, TAP_BITS)


# Bus packing

def unpack_samples(words):
    samples = np.zeros((len(words), STEPS, CHANNELS), dtype=np.int64)
    for index, word in enumerate(words):
        for step in range(STEPS):
            for channel in range(CHANNELS):
                field = (word >> (24 * step + 6 * channel)) & 0x3F
                samples[index, step, channel] = to_signed(field, SAMPLE_BITS)
    return samples


def pack_samples(samples):
    words = []
    for word_samples in np.asarray(samples):
        word = 0
        for step in range(STEPS):
            for channel in range(CHANNELS):
                word |= to_unsigned(word_samples[step, channel], SAMPLE_BITS) << (24 * step + 6 * channel)
        words.append(word)
    return words


def pack_outputs(outputs):
    words = []
    for word_outputs in np.asarray(outputs):
        word = 0
        for step in range(STEPS):
            for channel in range(CHANNELS):
                word |= to_unsigned(word_outputs[step, channel], OUT_BITS) << (32 * step + 8 * channel)
        words.append(word)
    return words


def unpack_outputs(words):
    outputs = np.zeros((len(words), STEPS, CHANNELS), dtype=np.int64)
    for index, word in enumerate(words):
        for step in range(STEPS):
            for channel in range(CHANNELS):
                field = (word >> (32 * step + 8 * channel)) & 0xFF
                outputs[index, step, channel] = to_signed(field, OUT_BITS)
    return outputs


# Forward path

def features(samples, num_cross=NUM_CROSS, history=None):
    """Feature rows for every time step of the words in samples, shape (8 n, 12 + NUM_CROSS).

    history holds the two samples per channel before the first word (steps 6 and 7 of the
    previous word), zero when not given.
    """
    samples = np.asarray(samples, dtype=np.int64)
    flat = samples.reshape(-1, CHANNELS)
    if history is None:
        history = np.zeros((2, CHANNELS), dtype=np.int64)
    padded = np.concatenate([np.asarray(history, dtype=np.int64).reshape(2, CHANNELS), flat])
    length = len(flat)

    columns = [padded[2 - tap:2 - tap + length] for tap in range(TAPS)]
    middle = columns[1]
    cross = [(middle[:, a] * middle[:, b]) >> CROSS_SHIFT for a, b in PAIRS[:num_cross]]
    return np.concatenate(columns + [np.stack(cross, axis=1)], axis=1)


def forward(feature_rows, taps):
    """Sum, output, decision and error for feature rows, each of shape (rows, 4)."""
    feature_rows = np.asarray(feature_rows, dtype=np.int64)
    weights = np.asarray(taps, dtype=np.int64).reshape(-1, CHANNELS)
    sums = feature_rows @ weights
    limit = 1 << (SUM_BITS - 1)
    assert sums.min(initial=0) >= -limit and sums.max(initial=0) < limit, "sum exceeds 16 bits"
    outputs = saturate((sums + 2) >> 2, OUT_BITS)
    decisions = slicer(outputs)
    return sums, outputs, decisions, outputs - decisions


def slicer(outputs):
    outputs = np.asarray(outputs, dtype=np.int64)
    return LEVELS[np.searchsorted([-64, 0, 64], outputs, side="right")]


def equalize(samples, coefficients, num_cross=NUM_CROSS, history=None):
    """eq_out samples for every word, shape (n, 8, 4)."""
    rows = features(samples, num_cross, history)
    outputs = forward(rows, taps_of(coefficients))[1]
    return outputs.reshape(-1, STEPS, CHANNELS)


# Stream as seen by a closed lane

class Stream:
    """A sample stream driven word after word and replayed from word 0 after its last word.

    Word 0 of the first pass sees zero history. Every later word sees the two last steps of
    the word before it, so a replayed word 0 follows the stream's last word.
    """

    def __init__(self, samples, num_cross=NUM_CROSS):
        self.samples = np.asarray(samples, dtype=np.int64)
        self.words = len(self.samples)
        self.num_cross = num_cross
        self.first = features(self.samples[:1], num_cross)
        self.cyclic = features(self.samples, num_cross, self.samples[-1, STEPS - 2:])

    def word_features(self, word_indices):
        """Features of the eight slices for the given words, shape (words, 8, features)."""
        word_indices = np.asarray(word_indices, dtype=np.int64)
        rows = self.cyclic.reshape(self.words, STEPS, -1)[word_indices % self.words]
        first_pass_zero = word_indices == 0
        if first_pass_zero.any():
            rows = rows.copy()
            rows[first_pass_zero] = self.first
        return rows


# Block LMS update

def block_update(coefficients, snapshot_features, mu):
    """One update block from snapshots of shape (snapshots, 8, features); returns C' and G.

    The errors are those of the taps in effect during capture, which are the taps of the
    coefficients at the start of the block.
    """
    coefficients = np.asarray(coefficients, dtype=np.int64)
    taps = taps_of(coefficients)
    snapshots, slices, count = snapshot_features.shape
    errors = forward(snapshot_features.reshape(-1, count), taps)[3].reshape(snapshots, slices, CHANNELS)

    partial = np.einsum("asf,asi->sfi", snapshot_features, errors).reshape(slices, -1)
    partial = wrap(partial, PARTIAL_BITS)
    gradient = wrap(partial.sum(axis=0), GRADIENT_BITS)
    step = saturate(gradient << int(mu), COEF_BITS)
    return saturate(coefficients - step, COEF_BITS), gradient


def grad_peak(gradient):
    """GRAD_PEAK after a block with these gradient sums: the largest |G| over its steps.

    G is taken on 22 bits, so -2^21 reads as 2^21. Before the first block the register reads 0.
    """
    gradient = wrap(gradient, GRADIENT_BITS)
    return int(np.abs(gradient).max(initial=0))


class Events:
    """EVENTS.BLOCK_DONE (offset 0x01C), one step per axi_clk cycle (interface, Block done).

    step() takes what the cycle holds, as the AXI domain sees it, and returns the bit after the
    cycle's edge:
      block: BLOCKS counts a completed block in this cycle
      clear: a write of 0x01C with a full wstrb and wdata[0] = 1 takes effect in this cycle
      axi_reset: axi_rst_n is low (as the slave sees it)
    A core reset alone is no event: the count's return to 0 is not a completed block, and the bit
    keeps its value. read() is the value that a read returns; in the cycle of a block it may be
    the old or the new one (readable()).
    """

    def __init__(self, value=0):
        self.value = int(value) & 1

    def step(self, block=False, clear=False, axi_reset=False):
        if axi_reset:
            self.value = 0
        elif block:
            self.value = 1
        elif clear:
            self.value = 0
        return self.value

    def read(self):
        return self.value

    def readable(self, block=False):
        """The values that a read in this cycle may return."""
        return {self.value, 1} if block else {self.value}

    @staticmethod
    def write_response(aligned, full_strobe):
        """OKAY or SLVERR for a write of 0x01C, and whether it may clear the bit."""
        ok = aligned and full_strobe
        return ("OKAY" if ok else "SLVERR"), ok


def events_trace(cycles):
    """BLOCK_DONE after each cycle of a list of (block, clear, axi_reset) tuples, from 0."""
    events = Events()
    return [events.step(*cycle) for cycle in cycles]


def snapshot_words(first_word, stride):
    return first_word + stride * np.arange(SNAPSHOTS)


def first_block(stream, coefficients, stride, mu, first_word):
    snapshot_features = stream.word_features(snapshot_words(first_word, stride))
    return block_update(coefficients, snapshot_features, mu)[0]


def block_cycles(stride, num_cross=NUM_CROSS):
    """Block length T with the funnel, apply and fill estimate of the specification."""
    return SNAPSHOTS * stride + SNAPSHOTS * num_features(num_cross) + 8 * num_features(num_cross) + 60


def adapt_with_peaks(stream, coefficients, stride, mu, first_word, blocks, frozen=None, period=None):
    """Coefficients and GRAD_PEAK before the first of several back-to-back blocks and after each.

    The blocks start period words apart, by default the estimate of block_cycles.
    """
    history = [np.asarray(coefficients, dtype=np.int64)]
    peaks = [0]
    if period is None:
        period = block_cycles(stride, stream.num_cross)
    for block in range(blocks):
        snapshot_features = stream.word_features(snapshot_words(first_word + block * period, stride))
        updated, gradient = block_update(history[-1], snapshot_features, mu)
        if frozen is not None:
            updated[frozen] = history[-1][frozen]
        history.append(updated)
        peaks.append(grad_peak(gradient))
    return history, peaks


def adapt(stream, coefficients, stride, mu, first_word, blocks, frozen=None):
    """Coefficients after each of several back-to-back blocks (list of blocks + 1 arrays)."""
    return adapt_with_peaks(stream, coefficients, stride, mu, first_word, blocks, frozen)[0]


# Figures of merit

def figures(stream, coefficients, symbols):
    """Slicer MSE, MSE against the sent level and symbol error rate over one stream period.

    symbols holds the sent PAM4 level index (0 to 3) per time step and channel. Output step g
    carries symbol g - 1, because the main tap is the middle one.
    """
    outputs, decisions, errors = forward(stream.cyclic, taps_of(coefficients))[1:]
    sent = LEVELS[np.roll(np.asarray(symbols), 1, axis=0)]
    return {
        "mse": float(np.mean(errors.astype(float) ** 2)),
        "mse_sent": float(np.mean((outputs - sent).astype(float) ** 2)),
        "ser": float(np.mean(decisions != sent)),
    }


def cross_coefficients(num_cross=NUM_CROSS):
    return np.arange(CHANNELS * CHANNELS * TAPS, num_coef(num_cross))


def check_convergence(mu=9, stride=1, blocks=16, verbose=True):
    """Adapt from the defaults on the generator's channels; returns (passed, figures per block).

    The strong-beat channel runs twice, once with the cross weights frozen at zero, to show
    what the cross terms buy. Block-to-block figures are noisy, so the settled value is the
    mean over the last four blocks.
    """
    import channel

    cases = {
        "stream channel": (channel.STREAM_CHANNEL, None),
        "strong beat": (channel.BEAT_CHANNEL, None),
        "strong beat, cross frozen": (channel.BEAT_CHANNEL, cross_coefficients()),
    }
    results = {}
    for name, (setting, frozen) in cases.items():
        samples, symbols = channel.generate(setting)
        stream = Stream(samples)
        history = adapt(stream, default_coefficients(), stride, mu, 16, blocks, frozen)
        results[name] = [figures(stream, coefficients, symbols) for coefficients in history]

    def settled(name, key="mse"):
        return float(np.mean([row[key] for row in results[name][-4:]]))

    start = results["stream channel"][0]
    passed = (settled("stream channel") < 0.5 * start["mse"]
              and settled("stream channel", "ser") < 0.25 * start["ser"]
              and settled("strong beat") < 0.7 * settled("strong beat, cross frozen"))

    if verbose:
        print(f"MU = {mu}, S = {stride}: slicer MSE, MSE to the sent level and SER after each block")
        for name, rows in results.items():
            print(f"  {name}")
            for block, row in enumerate(rows):
                print(f"    block {block:2d}  {row['mse']:7.1f}  {row['mse_sent']:7.1f}  {row['ser']:.5f}")
            print(f"    settled   {settled(name):7.1f}  {settled(name, 'mse_sent'):7.1f}  {settled(name, 'ser'):.5f}")
        print("convergence " + ("passed" if passed else "FAILED"))
    return passed, results


if __name__ == "__main__":
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    sys.exit(0 if check_convergence(mu=int(sys.argv[1]) if len(sys.argv) > 1 else 9)[0] else 1)
