#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_model.py
# Self-checks of the reference model
# -----------------------------------------------------------------------------

import sys
import tempfile
import traceback
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
import wola_model as model
from gen_rtl_tables import hb1_taps, sine_table

TAPS_CHOICES = (19, 23, 27, 31)


# -----------------------------------------------------------------------------
# Literal references, one sample at a time
# -----------------------------------------------------------------------------

def literal_round(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def literal_saturate(value):
    return max(-32768, min(32767, value))


def literal_halfband1(samples, taps):
    coefficients = hb1_taps(taps)
    center = (taps - 1) // 2
    upsampled = [0] * (2 * len(samples))
    upsampled[0::2] = samples
    result = []
    for m in range(len(upsampled)):
        if m % 2:
            index = (m - center) // 2
            result.append(samples[index] if index >= 0 else 0)
        else:
            total = sum(coefficients[k] * upsampled[m - k] for k in range(0, taps, 2) if m - k >= 0)
            result.append(literal_saturate(literal_round(total, 17)))
    return result


def literal_halfband2(samples):
    taps = [-1, 0, 9, 16, 9, 0, -1]
    upsampled = [0] * (2 * len(samples))
    upsampled[0::2] = samples
    result = []
    for j in range(len(upsampled)):
        total = sum(taps[k] * upsampled[j - k] for k in range(7) if j - k >= 0)
        result.append(literal_saturate(literal_round(total, 4)))
    return result


def literal_mixer(in_phase, quadrature, theta):
    table = sine_table()
    point = theta >> 22
    quadrant = point >> 8
    index = point & 0xFF
    sine = [table[index], table[255 - index], -table[index], -table[255 - index]][quadrant]
    cosine = [table[255 - index], -table[index], -table[255 - index], table[index]][quadrant]
    return (literal_saturate(literal_round(in_phase * cosine - quadrature * sine, 15)),
            literal_saturate(literal_round(in_phase * sine + quadrature * cosine, 15)))


def wrapping_mix(in_phase, quadrature, theta):
    sine, cosine = model.sine_cosine(theta)
    out_in_phase = model.round_shift(in_phase * cosine - quadrature * sine, 15)
    out_quadrature = model.round_shift(in_phase * sine + quadrature * cosine, 15)
    return ((out_in_phase + 32768) & 0xFFFF) - 32768, ((out_quadrature + 32768) & 0xFFFF) - 32768


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check_saturates_at_45_degrees(mixer):
    """Full-scale input at 45 degrees must clamp, never wrap."""
    theta = numpy.array([1 << 29, 5 << 29], numpy.int64)
    in_phase = numpy.array([30000, -30000], numpy.int64)
    quadrature = numpy.array([30000, -30000], numpy.int64)
    out_in_phase, out_quadrature = mixer(in_phase, quadrature, theta)
    assert int(out_quadrature[0]) == 32767, f"Q' at 45 degrees is {int(out_quadrature[0])}"
    assert int(out_quadrature[1]) == -32768 or int(out_in_phase[1]) == -32768 or int(out_quadrature[1]) == 32767


def test_rounding():
    assert model.round_shift(-1, 1) == 0
    assert model.round_shift(-3, 1) == -1
    assert model.round_shift(3, 1) == 2
    assert model.saturate16(40000) == 32767 and model.saturate16(-40000) == -32768
    assert model.unpack_sample(model.pack_sample(-2, 32767)) == (-2, 32767)


def test_halfbands_match_literal():
    generator = numpy.random.default_rng(20)
    samples = generator.integers(-32768, 32768, 300)
    samples[40:60] = 32767
    samples[100:140:2] = -32768
    for taps in TAPS_CHOICES:
        stage1 = model.Halfband1(taps).run(samples.astype(numpy.int64))
        assert list(stage1) == literal_halfband1([int(value) for value in samples], taps), taps
    stage2 = model.Halfband2().run(samples.astype(numpy.int64))
    assert list(stage2) == literal_halfband2([int(value) for value in samples])


def test_alignment():
    for taps in TAPS_CHOICES:
        samples = numpy.zeros(64, numpy.int64)
        samples[20] = 12345
        wide = model.Halfband2().run(model.Halfband1(taps).run(samples))
        assert wide[4 * 20 + taps + 2] == 12345, taps
        assert numpy.argmax(wide) == 4 * 20 + taps + 2


def test_mixer_matches_literal():
    generator = numpy.random.default_rng(21)
    in_phase = generator.integers(-32768, 32768, 2000)
    quadrature = generator.integers(-32768, 32768, 2000)
    theta = generator.integers(0, 1 << 32, 2000, dtype=numpy.int64)
    out_in_phase, out_quadrature = model.mix(in_phase, quadrature, theta)
    for index in range(len(theta)):
        expected = literal_mixer(int(in_phase[index]), int(quadrature[index]), int(theta[index]))
        assert (int(out_in_phase[index]), int(out_quadrature[index])) == expected


def test_review_example():
    out_in_phase, out_quadrature = model.mix(numpy.array([30000]), numpy.array([30000]), numpy.array([1 << 29]))
    assert int(out_quadrature[0]) == 32767
    check_saturates_at_45_degrees(model.mix)


def test_check_fails_on_wrapping_mixer():
    try:
        check_saturates_at_45_degrees(wrapping_mix)
    except AssertionError as error:
        assert "-23" in str(error), str(error)
        return
    raise AssertionError("the 45 degree check passed a wrapping mixer")


def test_fullscale_case_catches_wrap():
    builder, _ = gen_cases.run_fullscale(gen_cases.DEFAULT_TAPS)
    good = builder.model().run().words
    saved = model.mix
    try:
        model.mix = wrapping_mix
        bad = builder.model().run().words
    finally:
        model.mix = saved
    differences = sum(1 for (_, first), (_, second) in zip(good, bad) if first != second)
    assert len(good) == len(bad)
    assert differences > 1000, differences


def test_window_overlap():
    window = model.Window()
    ramp = gen_cases.raised_cosine(8)
    common = dict(latch_cycle=0, fixed_cycle=0, numerology=1, prefix=72, body=1024, mute=False,
                  fcw=0, phase=0, first_slot=0, position=0)
    first = model.Symbol(index=0, window=8, window_next=8, tail_valid=False, **common)
    second = model.Symbol(index=1, window=8, window_next=0, tail_valid=True, **common)
    body = numpy.arange(1096, dtype=numpy.int64) * 7 - 3000
    window.run(first, body, -body, ramp)
    head = numpy.full(1096, 20000, numpy.int64)
    shaped, _ = window.run(second, head, head, ramp)
    for n in range(8):
        expected = literal_saturate(literal_round(20000 * ramp[n] + int(body[72 + n]) * (32768 - ramp[n]), 15))
        assert shaped[n] == expected
    assert shaped[8] == 20000


def test_scheduler_rules():
    builder = gen_cases.Builder("check", gen_cases.DEFAULT_TAPS, 0)
    builder.setup_carrier(0, True, 1, 72)
    builder.setup_carrier(1, True, 0, 200)
    strobe = builder.start_timing(0)
    symbols = builder.schedule(strobe + 300000)[0].symbols
    assert all(symbol.window == 128 for symbol in symbols[1])
    builder.ctrl(0, True, 0, 128, at=symbols[0][1].latch_cycle + 300)
    symbols = builder.schedule(strobe + 300000)[0].symbols[0]
    boundary = symbols[0].position + model.HALF_SAMPLES
    for symbol in symbols:
        half_start = symbol.position % model.HALF_SAMPLES == 0
        assert symbol.prefix == (model.NUMEROLOGIES[symbol.numerology]["prefix_long"] if half_start else
                                 model.NUMEROLOGIES[symbol.numerology]["prefix_short"])
        assert symbol.numerology == (1 if symbol.position < boundary else 0), symbol
        assert symbol.window == (72 if symbol.position < boundary else 128)
    assert symbols[0].position % model.SUBFRAME_SAMPLES != 0
    assert boundary % model.SUBFRAME_SAMPLES == 0
    total = 0
    for earlier, later in zip(symbols, symbols[1:]):
        assert later.position == earlier.position + earlier.length
        assert later.phase == (earlier.phase + earlier.fcw * 4 * earlier.length) & model.MASK32
        total += 1
    assert total > 20


def test_late_write_is_refused():
    builder = gen_cases.Builder("check", gen_cases.DEFAULT_TAPS, 0)
    builder.setup_carrier(0, True, 1, 0)
    strobe = builder.start_timing(0)
    symbols = builder.schedule(strobe + 20000)[0].symbols[0]
    builder.ctrl(0, False, 1, 0, at=symbols[1].latch_cycle - 150)
    try:
        builder.schedule(strobe + 20000)
    except model.ModelError:
        return
    raise AssertionError("a write at a latch point was accepted")


def deadline_case(offset):
    builder = gen_cases.Builder("check", gen_cases.DEFAULT_TAPS, 0)
    builder.setup_carrier(0, True, 1, 0)
    strobe = builder.start_timing(0)
    builder.finish(strobe + 12000)
    symbols = builder.schedule(builder.end)[0].symbols[0]
    for symbol in gen_cases.sent_symbols(symbols, builder.end):
        samples = (numpy.full(symbol.length, 1000, numpy.int64), numpy.zeros(symbol.length, numpy.int64))
        earliest = symbol.first_slot + 4 * numpy.arange(symbol.length) - 20
        if symbol.index == 1:
            earliest[10:] = symbol.first_slot + 40 - offset + numpy.arange(symbol.length - 10)
        builder.send(0, symbol, samples, gen_cases.previous_of(symbols, symbol),
                     earliest=numpy.maximum(earliest, strobe + 1))
    result = builder.model().run()
    return result.status_events[0], symbols[1].first_slot + 40


def test_input_deadline():
    events, read_edge = deadline_case(3)
    assert events == [], events
    events, read_edge = deadline_case(2)
    assert events == [(read_edge, model.STATUS_UNDERFLOW, 0, read_edge)], events


class FirstFlagInput(model.CarrierInput):
    """Underflow handling of the earlier rule: drop until the next first flag."""

    def _start_discard(self, cycle, symbol, offset):
        self._start_dropping(cycle)


def underflow_run(input_class):
    saved = model.CarrierInput
    try:
        model.CarrierInput = input_class
        builder, _ = gen_cases.run_underflow(gen_cases.DEFAULT_TAPS)
        result = builder.model().run()
    finally:
        model.CarrierInput = saved
    return builder, result


def check_realigned(builder, result):
    """After each underflow the carrier reads the next symbol in place."""
    wrong = gen_cases.misread_symbols(builder, result, 0, builder.cuts)
    assert not wrong, f"symbols {wrong} of carrier 0 are not read in place"


def test_underflow_realigns():
    builder, result = underflow_run(model.CarrierInput)
    check_realigned(builder, result)
    symbols = result.segments[0].symbols[0]
    late_first = symbols[7].first_slot
    late_again = symbols[9].first_slot + 4 * 300
    late_short = symbols[11].first_slot
    flags = [(cycle, bit) for cycle, bit, _, _ in result.status_events[0]]
    assert [bit for _, bit in flags] == [1, 2, 2, 1, 1, 2, 1, 2], flags
    assert (late_first, model.STATUS_UNDERFLOW) in flags
    assert (late_again, model.STATUS_UNDERFLOW) in flags
    assert (late_short, model.STATUS_UNDERFLOW) in flags
    assert flags[5][1] == model.STATUS_MISALIGN and late_again < flags[5][0] < symbols[10].first_slot
    assert flags[7][1] == model.STATUS_MISALIGN and late_short < flags[7][0] < symbols[12].first_slot
    counts = result.traces[0][0].input_counts
    assert counts["discarded"] == ((symbols[1].length - 500) + symbols[7].length + (symbols[9].length - 50 - 300)
                                   + (symbols[11].length - 120))


def test_realign_check_fails_on_old_rule():
    builder, result = underflow_run(FirstFlagInput)
    try:
        check_realigned(builder, result)
    except AssertionError as error:
        assert "symbols [8," in str(error), str(error)
        return
    raise AssertionError("the realignment check passed the drop-until-first rule")


def test_open_discard_is_refused():
    builder = gen_cases.Builder("check", gen_cases.DEFAULT_TAPS, 0)
    builder.setup_carrier(0, True, 1, 0)
    strobe = builder.start_timing(0)
    builder.finish(strobe + 16000)
    symbols = builder.schedule(builder.end)[0].symbols[0]
    for symbol in gen_cases.sent_symbols(symbols, builder.end):
        samples = (numpy.full(symbol.length, 1000, numpy.int64), numpy.zeros(symbol.length, numpy.int64))
        earliest = symbol.first_slot + 4 * numpy.arange(symbol.length) - 20
        if symbol.index == 1:
            # sample 0 late, and the rest slower than the read slots
            earliest = symbol.first_slot - 2 + 5 * numpy.arange(symbol.length)
        builder.send(0, symbol, samples, gen_cases.previous_of(symbols, symbol),
                     earliest=numpy.maximum(earliest, strobe + 1))
    try:
        builder.model().run()
    except model.ModelError as error:
        assert "discard" in str(error), str(error)
        return
    raise AssertionError("a discard running into the next symbol was accepted")


def test_lead_in_covers_first_phase():
    """Only the first (T + 5) / 4 samples of a symbol reach outputs ahead of its region."""
    for taps in TAPS_CHOICES:
        reach = (taps + 5) // 4
        assert reach <= gen_cases.LEAD_IN
        for offset in range(reach + 3):
            samples = numpy.zeros(64, numpy.int64)
            samples[20 + offset] = 32767
            wide = model.Halfband2().run(model.Halfband1(taps).run(samples))
            ahead = bool(wide[:4 * 20 + taps + 2].any())
            assert ahead == (offset < reach), (taps, offset)


def test_latency_edges():
    for taps in (19, 31):
        builder, _ = gen_cases.run_latency(taps)
        words = dict(builder.model().run().words)
        for west, east, slack in builder.measured:
            assert words[east] >> 16 == 0x4000, (taps, east, hex(words[east]))
            assert east - west == taps + 18 + slack
            nearby = [abs(model.to_signed16(words[cycle] >> 16)) for cycle in range(east - 40, east + 40)]
            assert max(nearby) == 0x4000


def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0] == gen_cases.HEADER, lines[0]
    count = int(lines[1], 16)
    words = [int(line, 16) for line in lines[2:]]
    assert count == len(words), (path, count, len(words))
    return words


def test_case_files():
    with tempfile.TemporaryDirectory() as folder:
        summary = gen_cases.generate("core_reset", gen_cases.run_core_reset, gen_cases.DEFAULT_TAPS, Path(folder))
        case = Path(folder) / "core_reset"
        events = read_hex(case / "events.hex")
        cycles = [word >> 96 for word in events]
        assert cycles == sorted(cycles) and (events[-1] >> 88) & 0xFF == model.EVENT_END
        assert cycles[-1] == summary["cycles"]
        assert all(1 <= (word >> 88) & 0xFF <= model.EVENT_END for word in events)
        expect = read_hex(case / "expect.hex")
        checked = [word >> 32 for word in expect if not word >> 63]
        ranges = [((word >> 32) & 0x7FFFFFFF, word & 0xFFFFFFFF) for word in expect if word >> 63]
        assert len(checked) == summary["words"] and len(ranges) == 2
        assert checked == sorted(checked) and checked[-1] < summary["cycles"]
        for first, last in ranges:
            assert not any(first <= cycle <= last for cycle in checked)
        for carrier in range(model.CARRIERS):
            stream = read_hex(case / f"ifft{carrier}.hex")
            markers = [index for index, word in enumerate(stream) if (word >> 56) & model.IFFT_FLAG_RESYNC]
            assert len(markers) == (2 if carrier < 2 else 0)


TESTS = [
    test_rounding,
    test_halfbands_match_literal,
    test_alignment,
    test_mixer_matches_literal,
    test_review_example,
    test_check_fails_on_wrapping_mixer,
    test_fullscale_case_catches_wrap,
    test_window_overlap,
    test_scheduler_rules,
    test_late_write_is_refused,
    test_input_deadline,
    test_underflow_realigns,
    test_realign_check_fails_on_old_rule,
    test_open_discard_is_refused,
    test_lead_in_covers_first_phase,
    test_latency_edges,
    test_case_files,
]


def main():
    failures = 0
    for test in TESTS:
        try:
            test()
            print(f"PASS {test.__name__}")
        except Exception:
            failures += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc()
    print(f"{len(TESTS) - failures} of {len(TESTS)} checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
