"""Checks of the equalizer model: python3 model/test_model.py."""

import sys
import tempfile
import traceback
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

try:
    import channel
    import eq_model as model
    import gen_vectors
except Exception:
    # A model that cannot load counts as one failed check
    traceback.print_exc()
    print("0 passed, 1 failed")
    sys.exit(1)

CHECKS = []
UNIT = 1 << 26


def check(function):
    CHECKS.append(function)
    return function


def run(words, coefficients):
    return model.equalize(np.asarray(words, dtype=np.int64), coefficients)


def zero_words(count):
    return np.zeros((count, model.STEPS, model.CHANNELS), dtype=np.int64)


# Scalar reference written from the formulas, with Python integers only

def reference_outputs(window, coefficients, num_cross):
    """window[t][c] is x_c[k-t]; returns the four outputs y_i."""
    values = [window[t][j] for t in range(3) for j in range(4)]
    values += [(window[1][a] * window[1][b]) // 32 for a, b in model.PAIRS[:num_cross]]
    taps = [min(31, max(-32, (int(c) + 2 ** 25) // 2 ** 26)) for c in coefficients]
    outputs = []
    for i in range(4):
        total = sum(taps[4 * f + i] * values[f] for f in range(len(values)))
        outputs.append(min(127, max(-128, (total + 2) // 4)))
    return values, outputs


def reference_gradient(flat, coefficients, stride, first_word, num_cross):
    def sample(step, c):
        return 0 if step < 0 else int(flat[step % len(flat)][c])

    gradient = [0] * len(coefficients)
    for a in range(128):
        word = first_word + stride * a
        for k in range(8):
            step = 8 * word + k
            window = [[sample(step - t, c) for c in range(4)] for t in range(3)]
            values, outputs = reference_outputs(window, coefficients, num_cross)
            for f, value in enumerate(values):
                for i in range(4):
                    level = -96 if outputs[i] < -64 else -32 if outputs[i] < 0 else 32 if outputs[i] < 64 else 96
                    gradient[4 * f + i] += (outputs[i] - level) * value
    return gradient


def reference_first_block(flat, coefficients, stride, mu, first_word, num_cross):
    gradient = reference_gradient(flat, coefficients, stride, first_word, num_cross)
    result = []
    for c, coefficient in enumerate(coefficients):
        step = min(2 ** 31 - 1, max(-2 ** 31, gradient[c] * 2 ** mu))
        result.append(min(2 ** 31 - 1, max(-2 ** 31, int(coefficient) - step)))
    return result


# Package and coefficients

@check
def package_parameter():
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "pkg.sv"
        path.write_text("package p;\n  // localparam int NUM_CROSS = 6;\n  localparam int NUM_CROSS = 3;\nendpackage\n")
        assert model.read_num_cross(path) == 3
        for text in ("localparam int NUM_CROSSES = 4;\n", "localparam int NUM_CROSS = 7;\n",
                     "localparam int NUM_CROSS = 2;\nlocalparam int NUM_CROSS = 3;\n"):
            path.write_text(text)
            try:
                model.read_num_cross(path)
            except ValueError:
                continue
            raise AssertionError(f"accepted {text!r}")
    assert model.NUM_CROSS == model.read_num_cross(model.PACKAGE)


@check
def default_coefficients():
    coefficients = model.default_coefficients()
    assert len(coefficients) == 4 * (12 + model.NUM_CROSS)
    assert [c for c in range(len(coefficients)) if coefficients[c]] == [16, 21, 26, 31]
    assert set(coefficients[[16, 21, 26, 31]]) == {1 << 30}
    assert list(np.flatnonzero(model.taps_of(coefficients))) == [16, 21, 26, 31]
    assert set(model.taps_of(coefficients)[[16, 21, 26, 31]]) == {16}


@check
def tap_rounding():
    cases = {
        63 * UNIT // 2: 31,           # +31.5 rounds to 32 and saturates
        63 * UNIT // 2 - 1: 31,
        61 * UNIT // 2 - 1: 30,
        (1 << 31) - 1: 31,
        -(1 << 31): -32,
        -63 * UNIT // 2: -31,
        -63 * UNIT // 2 - 1: -32,
        UNIT // 2: 1,
        UNIT // 2 - 1: 0,
        -UNIT // 2: 0,
        -UNIT // 2 - 1: -1,
        1 << 30: 16,
        0: 0,
    }
    assert list(model.taps_of(list(cases))) == list(cases.values())


# Forward path

@check
def unit_impulse():
    words = zero_words(3)
    words[1, 3, 2] = 5
    outputs = run(words, model.default_coefficients())
    assert outputs[1, 4, 2] == 20
    assert np.count_nonzero(outputs) == 1


@check
def unit_gain_every_sample():
    values = np.arange(-32, 32)
    words = np.repeat(values, model.STEPS * model.CHANNELS).reshape(-1, model.STEPS, model.CHANNELS)
    outputs = run(words, model.default_coefficients())
    assert np.array_equal(outputs[1:, 1:], 4 * words[1:, 1:])
    assert outputs.min() == -128 and outputs.max() == 124


@check
def coefficient_index():
    coefficients = np.zeros(model.num_coef(), dtype=np.int64)
    coefficients[4 * 0 + 2] = 1 << 30
    words = zero_words(2)
    words[0, 5, 0] = 10
    outputs = run(words, coefficients)
    assert outputs[0, 5, 2] == 40
    assert np.count_nonzero(outputs) == 1


@check
def overlap_window():
    coefficients = np.zeros(model.num_coef(), dtype=np.int64)
    coefficients[4 * (8 + 1) + 1] = 1 << 30
    words = zero_words(3)
    words[0, 6, 1] = 9
    outputs = run(words, coefficients)
    assert outputs[1, 0, 1] == 36
    assert np.count_nonzero(outputs) == 1

    words = zero_words(3)
    words[0, 7, 3] = -7
    outputs = run(words, model.default_coefficients())
    assert outputs[1, 0, 3] == -28
    assert np.count_nonzero(outputs) == 1


@check
def output_rounding():
    coefficients = np.zeros(model.num_coef(), dtype=np.int64)
    coefficients[0] = UNIT
    expected = {1: 0, 2: 1, 5: 1, 6: 2, -1: 0, -2: 0, -3: -1, -6: -1, -7: -2}
    words = zero_words(2)
    words.reshape(-1, 4)[:len(expected), 0] = list(expected)
    outputs = run(words, coefficients).reshape(-1, 4)
    assert list(outputs[:len(expected), 0]) == list(expected.values())


@check
def output_saturation():
    cross = model.NUM_CROSS
    coefficients = np.full(model.num_coef(), (1 << 31) - 1, dtype=np.int64)
    for sample, total, output in ((31, 12 * 961 + cross * 31 * 30, 127),
                                  (-32, 12 * 31 * -32 + cross * 31 * 32, -128)):
        rows = model.features(np.full((1, 8, 4), sample), cross, np.full((2, 4), sample))
        sums, outputs = model.forward(rows, model.taps_of(coefficients))[:2]
        assert np.all(sums == total) and np.all(outputs == output)

    coefficients = np.zeros(model.num_coef(), dtype=np.int64)
    coefficients[[16, 21]] = 31 * UNIT
    words = zero_words(1)
    words[0, 2, 0], words[0, 2, 1] = 17, -17
    outputs = run(words, coefficients)
    assert outputs[0, 3, 0] == 127 and outputs[0, 3, 1] == -128     # 31 x 17 / 4 = 131.75


@check
def slicer_thresholds():
    outputs = np.array([-128, -65, -64, -1, 0, 63, 64, 127])
    decisions = model.slicer(outputs)
    assert list(decisions) == [-96, -96, -32, -32, 32, 32, 96, 96]
    assert list(outputs - decisions) == [-32, 31, -32, 31, -32, 31, -32, 31]


@check
def cross_feature_shift():
    cases = {(-32, -32): 32, (-32, 31): -31, (31, 31): 30, (1, -1): -1, (-1, -1): 0,
             (5, 6): 0, (6, 6): 1, (-6, 6): -2, (20, 10): 6}
    for (a, b), expected in cases.items():
        history = np.zeros((2, 4), dtype=np.int64)
        history[1, 0], history[1, 1] = a, b
        rows = model.features(zero_words(1), 2, history)
        assert rows[0, 12] == expected, (a, b, rows[0, 12])

    words = zero_words(1)
    words[0, 0] = [20, 30, 25, 31]
    rows = model.features(words, 6)
    expected = [(20 * 30) >> 5, (25 * 31) >> 5, (20 * 25) >> 5, (30 * 31) >> 5, (20 * 31) >> 5, (30 * 25) >> 5]
    assert list(rows[1, 12:]) == expected
    assert not rows[0, 12:].any() and not rows[2, 12:].any()

    coefficients = np.zeros(model.num_coef(), dtype=np.int64)
    coefficients[4 * 12 + 0] = 1 << 30
    words = zero_words(1)
    words[0, 3, 0], words[0, 3, 1] = 20, 10
    outputs = run(words, coefficients)
    assert outputs[0, 4, 0] == 24 and np.count_nonzero(outputs) == 1


@check
def bus_packing():
    words = zero_words(1)
    words[0, 0, 1] = -1
    assert model.pack_samples(words) == [0xFC0]
    words = zero_words(1)
    words[0, 7, 3] = -32
    assert model.pack_samples(words) == [0x20 << 186]
    outputs = zero_words(1)
    outputs[0, 1, 2] = -1
    assert model.pack_outputs(outputs) == [0xFF << 48]

    source = channel.Source(7)
    samples = source.integers(-32, 32, 8 * 32).reshape(8, 8, 4)
    assert np.array_equal(model.unpack_samples(model.pack_samples(samples)), samples)
    values = source.integers(-128, 128, 8 * 32).reshape(8, 8, 4)
    assert np.array_equal(model.unpack_outputs(model.pack_outputs(values)), values)


@check
def scalar_reference_forward():
    source = channel.Source(11)
    for trial in range(4):
        samples = source.integers(-32, 32, 64 * 32).reshape(64, 8, 4)
        spread = [1 << 32, 16 * UNIT, 1 << 28][trial % 3]
        coefficients = source.integers(-spread // 2, spread // 2, model.num_coef())
        outputs = run(samples, coefficients).reshape(-1, 4)
        flat = samples.reshape(-1, 4)
        for step in range(len(flat)):
            window = [[int(flat[step - t][c]) if step >= t else 0 for c in range(4)] for t in range(3)]
            assert list(outputs[step]) == reference_outputs(window, coefficients, model.NUM_CROSS)[1], step


# Update

@check
def replay_history():
    samples = zero_words(2)
    samples[1, 7, 0] = 5
    stream = model.Stream(samples)
    assert not stream.word_features([0]).any()
    replay = stream.word_features([2])
    assert replay[0, 0, 4] == 5 and replay[0, 1, 8] == 5
    assert np.array_equal(stream.word_features([5]), stream.word_features([1]))


@check
def snapshot_timing():
    samples = zero_words(1000)
    samples[50, 3, 0] = 1
    stream = model.Stream(samples)
    zero = np.zeros(model.num_coef(), dtype=np.int64)
    features = stream.word_features(model.snapshot_words(2, 4))
    gradient = model.block_update(zero, features, 0)[1]
    expected = np.zeros(model.num_coef(), dtype=np.int64)
    expected[[0, 1, 2, 3, 16, 17, 18, 19, 32, 33, 34, 35]] = -32
    assert np.array_equal(gradient, expected)
    features = stream.word_features(model.snapshot_words(3, 4))
    assert not model.block_update(zero, features, 0)[1].any()


@check
def block_update_by_hand():
    samples = zero_words(1)
    samples[0, :, 0] = 1
    stream = model.Stream(samples)
    start = model.default_coefficients()
    result = model.first_block(stream, start, 1, 8, 16)
    expected = start.copy()
    for feature in (0, 4, 8):
        expected[4 * feature] += 8 * 128 * 28 * 256      # y0 = 4, e0 = -28
        expected[4 * feature + 1:4 * feature + 4] += 8 * 128 * 32 * 256   # y = 0, e = -32
    assert np.array_equal(result, expected)


@check
def apply_and_step_saturation():
    samples = zero_words(1)
    samples[0, :, 0] = 1
    stream = model.Stream(samples)
    start = model.default_coefficients()
    start[16] = (1 << 31) - 1000
    result = model.first_block(stream, start, 1, 8, 16)
    assert result[16] == (1 << 31) - 1
    start[16] = -(1 << 31) + 1000                       # tap -32, y0 = -8, e0 = 24
    result = model.first_block(stream, start, 1, 8, 16)
    assert result[16] == -(1 << 31) and result[17] == 8 * 128 * 32 * 256

    samples[0, :, 0] = 31
    stream = model.Stream(samples)
    start = model.default_coefficients()
    features = stream.word_features(model.snapshot_words(16, 1))
    result, gradient = model.block_update(start, features, 15)
    assert gradient[0] == 8 * 128 * 28 * 31 and gradient[1] == -8 * 128 * 32 * 31
    assert result[0] == -(1 << 31) + 1                   # step held at 2^31 - 1
    assert result[1] == (1 << 31) - 1
    assert result[16] == (1 << 30) - (1 << 31) + 1


@check
def gradient_widths():
    samples = np.full((1, 8, 4), -32, dtype=np.int64)
    stream = model.Stream(samples)
    zero = np.zeros(model.num_coef(), dtype=np.int64)
    gradient = model.block_update(zero, stream.word_features(model.snapshot_words(16, 1)), 0)[1]
    fir = 4 * 12
    assert np.all(gradient[:fir] == 1 << 20) and np.all(gradient[fir:] == -(1 << 20))
    assert (1 << 20) < (1 << (model.GRADIENT_BITS - 1)) and 128 * 1024 < (1 << (model.PARTIAL_BITS - 1))


@check
def scalar_reference_update():
    samples, _ = channel.generate(channel.STREAM_CHANNEL, 60)
    flat = samples.reshape(-1, 4)
    source = channel.Source(13)
    stream = model.Stream(samples)
    for stride, mu, first_word, spread in ((3, 12, 5, 4 * UNIT), (1, 8, 0, UNIT), (7, 15, 41, 1 << 32)):
        start = model.default_coefficients() + source.integers(-spread // 2, spread // 2, model.num_coef())
        start = model.saturate(start, 32)
        expected = reference_first_block(flat, start, stride, mu, first_word, model.NUM_CROSS)
        assert list(model.first_block(stream, start, stride, mu, first_word)) == expected


def constant_block(channels, coefficients, mu=8):
    words = zero_words(1)
    words[0, :, :] = channels
    stream = model.Stream(words)
    return model.block_update(coefficients, stream.word_features(model.snapshot_words(16, 1)), mu)


@check
def grad_peak_register():
    assert model.grad_peak(np.zeros(model.num_coef(), dtype=np.int64)) == 0
    assert model.grad_peak([-(1 << 21)]) == 1 << 21
    assert model.grad_peak([(1 << 21) - 1, -(1 << 21) + 1, 5]) == (1 << 21) - 1
    assert model.grad_peak([3, -7, 6]) == 7
    assert model.grad_peak([1 << 21]) == 1 << 21                 # wraps to -2^21
    assert model.grad_peak([(1 << 22) + 3, -(1 << 22) - 2]) == 3


@check
def grad_peak_extremes():
    zero = np.zeros(model.num_coef(), dtype=np.int64)
    gradient = constant_block((-32, 0, 0, 0), zero)[1]
    assert gradient.max() == 1 << 20 and gradient.min() == 0 and model.grad_peak(gradient) == 1 << 20

    gradient = constant_block((-32, -32, -32, -32), zero)[1]
    assert gradient.max() == 1 << 20 and gradient.min() == -(1 << 20) and model.grad_peak(gradient) == 1 << 20

    rail = zero.copy()
    rail[16:20] = -16 * UNIT                                    # y = 127, e = 31 on every output
    gradient = constant_block((-32, 0, 0, 0), rail)[1]
    assert gradient.max() == 0 and gradient.min() == -31 * 32 * 1024
    assert model.grad_peak(gradient) == 31 * 32 * 1024


@check
def grad_peak_blocks():
    samples, _ = channel.generate(channel.STREAM_CHANNEL, 60)
    flat = samples.reshape(-1, 4)
    stream = model.Stream(samples)
    start = model.default_coefficients()
    history, peaks = model.adapt_with_peaks(stream, start, 3, 10, 5, 3, period=97)
    assert peaks[0] == 0 and len(peaks) == 4
    for block in range(3):
        gradient = reference_gradient(flat, history[block], 3, 5 + 97 * block, model.NUM_CROSS)
        assert peaks[block + 1] == max(abs(value) for value in gradient), block
    assert len({tuple(row) for row in history}) == 4 and len(set(peaks[1:])) == 3
    assert all(np.array_equal(a, b) for a, b in zip(history[:2], model.adapt(stream, start, 3, 10, 5, 1)))


@check
def events_register():
    """EVENTS.BLOCK_DONE: a block sets it, a write of 1 clears it, a block meeting a clear wins."""
    trace = model.events_trace([
        (False, False, False),  # nothing
        (True, False, False),   # a block sets it
        (False, False, False),  # sticky
        (False, True, False),   # a clear
        (False, True, False),   # a clear with no block between
        (True, True, False),    # a block in the cycle of a clear leaves it set
        (False, False, True),   # axi_rst_n clears it
        (True, False, True),    # a block during axi_rst_n does not set it
        (False, False, False),  # and is not reported later
    ])
    assert trace == [0, 1, 1, 0, 0, 1, 0, 0, 0], trace
    events = model.Events()
    assert events.readable(block=True) == {0, 1}
    assert events.readable(block=False) == {0}


@check
def events_writes():
    """A write of 0 leaves the bit; unaligned and partial-strobe writes end with SLVERR."""
    assert model.Events.write_response(True, True) == ("OKAY", True)
    assert model.Events.write_response(True, False) == ("SLVERR", False)
    assert model.Events.write_response(False, True) == ("SLVERR", False)
    events = model.Events(1)
    # a write of 0 is no clear: step() then sees no clear
    assert events.step(clear=False) == 1
    assert events.step(clear=True) == 0


@check
def events_resets():
    """No reset sets the bit; a core reset alone leaves it; axi_rst_n clears it."""
    for start in (0, 1):
        events = model.Events(start)
        # a core reset is no event for the AXI domain: the cycle holds neither block nor clear
        assert events.step() == start
        events = model.Events(start)
        assert events.step(axi_reset=True) == 0
        assert events.step(block=True, axi_reset=True) == 0
        assert events.step() == 0


@check
def convergence():
    passed, results = model.check_convergence(verbose=False)
    assert passed, {name: [round(row["mse"]) for row in rows] for name, rows in results.items()}


# Vectors

@check
def vectors_current():
    folder = model.REPOSITORY / "tests" / "cases"
    built = gen_vectors.build()
    for name, text in built.items():
        path = folder / name
        assert path.is_file(), f"{path} is missing"
        assert path.read_text() == text, f"{path} differs from the model; rerun {gen_vectors.COMMAND}"
    stray = {path.name for path in folder.glob("*.hex")} - set(built)
    assert not stray, f"files the generator does not write: {sorted(stray)}"


@check
def vectors_headers_and_sizes():
    folder = model.REPOSITORY / "tests" / "cases"
    total = 0
    for path in sorted(folder.glob("*.hex")):
        text = path.read_text()
        total += len(text)
        assert text.startswith(f"// Generated by {gen_vectors.COMMAND}"), path.name
        widths = {len(line) for line in text.splitlines()[1:]}
        assert len(widths) == 1 and all(set(line) <= set("0123456789abcdef ") for line in text.splitlines()[1:]), path.name
    assert 0 < total < 500_000, total


@check
def generator_deterministic():
    first = gen_vectors.build()
    second = gen_vectors.build()
    assert first == second


def main():
    passed = failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            print("     " + traceback.format_exc().strip().splitlines()[-1])
        else:
            passed += 1
            print(f"pass {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 0 if passed and not failed else 1


if __name__ == "__main__":
    sys.exit(main())
