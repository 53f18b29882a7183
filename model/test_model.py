# ============================================================================
# test_model.py    Self-checks of the reference model and case generator
# ============================================================================

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import aosta_model as m  # noqa: E402
import gen_cases  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


# ----------------------------------------------------------------------------
# Stimulus and integration
# ----------------------------------------------------------------------------

def test_xorshift_first_steps():
    # 1 -> 1 ^ 1<<13 = 8193 -> unchanged by >>17 -> 8193 ^ 8193<<5
    assert m.xorshift(1) == 270369
    assert m.noise_value(0x00FF0000, 4) == 15 - 8
    assert m.noise_value(0x12345678, 0) == 0


def test_round_sum():
    assert m.round_sum(5, 1) == 3
    assert m.round_sum(-3, 1) == -1
    assert m.round_sum(-5, 1) == -2
    assert m.round_sum(100000, 0) == 16383
    assert m.round_sum(-100000, 2) == -16384


def test_integration_with_subcarrier():
    # Miller 4 subcarrier, no noise: each half-symbol sums to N * A * level
    reply = m.Reply(tag=0, dtag=0, channel=0, code=1, period=2, rounds=8, window=24,
                    bits=[1, 0], delay=0, error=0, gap=0, force=0, noise=0, seed=1,
                    amplitudes=[(100 + e, -50 * e) for e in range(8)])
    sums, overflow = m.integrate(reply, period=2, shift=1)
    levels = m.miller_levels([1, 0])
    assert overflow == 0
    assert len(sums) == 24
    for h in range(24):
        level = levels[h] if h < len(levels) else 0
        for e in range(8):
            assert sums[h][e] == (m.round_sum(8 * (100 + e) * level, 1),
                                  m.round_sum(8 * -50 * e * level, 1))


def test_integration_wrong_period_cancels():
    # A subcarrier that the intake does not remove sums to zero
    reply = m.Reply(tag=0, dtag=0, channel=0, code=1, period=2, rounds=8, window=4,
                    bits=[], delay=0, error=0, gap=0, force=0, noise=0, seed=1,
                    amplitudes=[(300, 300)] * 8)
    sums, _ = m.integrate(reply, period=0, shift=0)
    assert all(value == (0, 0) for row in sums for value in row)


def test_overflow_count():
    reply = m.Reply(tag=0, dtag=0, channel=0, code=0, period=0, rounds=1, window=260,
                    bits=[], delay=0, error=0, gap=0, force=0, noise=0, seed=1,
                    amplitudes=[(0, 0)] * 8)
    sums, overflow = m.integrate(reply, 0, 0)
    assert len(sums) == 256
    assert overflow == 4


def test_bits_hex():
    reply = m.Reply(tag=0, dtag=0, channel=0, code=0, period=0, rounds=1, window=1,
                    bits=[1, 0, 1, 1, 0, 0, 0, 1], delay=0, error=0, gap=0, force=0,
                    noise=0, seed=1, amplitudes=[(0, 0)] * 8)
    assert reply.bits_hex() == "b1"
    reply.bits = []
    assert reply.bits_hex() == "-"


# ----------------------------------------------------------------------------
# Reference rebuild and hash
# ----------------------------------------------------------------------------

def test_fm0_sequence():
    assert m.fm0_levels([]) == m.FM0_PREAMBLE
    assert m.fm0_levels([0, 1]) == m.FM0_PREAMBLE + [1, -1, 1, 1]
    assert m.fm0_levels([0, 1, 1]) == m.FM0_PREAMBLE + [1, -1, 1, 1, -1, -1]
    assert len(m.fm0_levels([1] * 16)) == m.reference_length(0, 16) == 44
    assert m.air_length(0, 16) == 46


def test_miller_sequence():
    preamble = [1] * 8 + [1, 1, 1, -1, -1, -1, -1, 1, 1, -1, -1, 1]
    assert m.miller_levels([]) == preamble
    assert m.miller_levels([0]) == preamble + [1, 1]
    assert m.miller_levels([0, 1]) == preamble + [1, 1, 1, -1]
    assert len(m.miller_levels([0] * 16)) == m.reference_length(1, 16) == 52
    assert m.air_length(1, 16) == 54


def test_stimulus_ends_with_the_dummy_bit():
    # FM0, two data bits and the dummy bit 1 on air, no noise
    reply = m.Reply(tag=0, dtag=0, channel=0, code=0, period=0, rounds=2, window=20,
                    bits=[0, 1], delay=0, error=0, gap=0, force=0, noise=0, seed=1,
                    amplitudes=[(100, 0)] * 8)
    sums, _ = m.integrate(reply, period=0, shift=0)
    levels = [row[0][0] // 200 for row in sums]
    assert reply.reference_length == 16 and reply.air_length == 18
    assert levels[:16] == m.fm0_levels([0, 1])
    assert levels[16:18] == [-1, -1]
    assert levels[18:] == [0, 0]
    assert reply.data_end_cycles == 16 * 2 * m.ELEMENTS
    assert reply.end_cycles == 18 * 2 * m.ELEMENTS


def test_crc24_check_value():
    # CRC-24 with this polynomial and start value gives 0x21CF02 over "123456789"
    bits = []
    for byte in b"123456789":
        bits += [(byte >> (7 - i)) & 1 for i in range(8)]
    assert m.crc24(bits) == 0x21CF02
    assert m.crc24([]) == 0xB704CE


# ----------------------------------------------------------------------------
# Correlation, calibration and scan
# ----------------------------------------------------------------------------

def test_correlation_halves():
    levels = [1, -1, 1, 1, -1]
    sums = [[(100 * (h + 1), -64)] * 8 for h in range(5)]
    y1, y2 = m.correlate(sums, levels, 2)
    # C1 = 100 - 200 = -100, C2 = 300 + 400 = 700; half-symbol 4 unused
    assert y1[0] == (-2, 0)
    assert y2[3] == (11, -2)
    assert m.correlation_length(0, 128, 272) == (256, 128)
    assert m.correlation_length(0, 32, 50) == (50, 25)
    assert m.correlation_length(0, 4, 1) == (1, 0)

    # The dummy bit is stored but not correlated
    assert m.correlation_length(0, 20, 54) == (52, 26)
    assert m.correlation_length(1, 20, 62) == (60, 30)
    assert m.correlation_length(0, 122, 256) == (256, 128)
    assert m.correlation_length(0, 121, 256) == (254, 127)


def test_mulq():
    assert m.mulq((1000, 0), (8192, 0)) == (500, 0)
    assert m.mulq((1000, 2000), (0, 16383)) == (-2000, 1000)
    assert m.mulq((32767, -32768), (16383, -16384)) == (-3, -32768)
    assert m.mulq((-3, 0), (8192, 0)) == (-1, 0)


def test_scan_clamp_and_peak():
    weights = [[(8192, 0)] * 8 for _ in range(64)]
    x = [(32767, 0)] * 8
    beams, powers = m.scan(x, weights)
    assert beams[0] == (131068, 0)
    assert m.peak([5, 9, 9, 1]) == 1


def test_interpolation():
    assert m.interpolate([0, 50, 100, 50, 0], 2) == 0
    assert m.interpolate([0, 50, 100, 75, 0], 2) == 42
    assert m.interpolate([0, 75, 100, 50, 0], 2) == -42
    assert m.interpolate([7, 7, 7], 1) == 0
    assert m.interpolate([9, 1, 1], 0) == 0
    assert m.interpolate([1, 100, 100], 1) == 128


# ----------------------------------------------------------------------------
# CORDIC
# ----------------------------------------------------------------------------

def test_cordic_table():
    table = [round(math.atan(2.0 ** -i) * 32768 / math.pi) for i in range(16)]
    assert table == m.CORDIC_TABLE


def test_cordic_hand_trace():
    # y stays at -1 because -1 >>> i is -1: z = 8192 - 4836 - ... - 1 - 1
    assert m.cordic(1, 0) == 65536 - 1798


def test_cordic_known_angles():
    r = 1 << 20
    for x, y, expected in [(r, 0, 0), (0, r, 16384), (-r, 0, 32768), (0, -r, 49152),
                           (r, r, 8192), (-r, r, 24576), (r, -r, 57344)]:
        error = (m.cordic(x, y) - expected + 32768) % 65536 - 32768
        assert abs(error) <= 2, (x, y, m.cordic(x, y))


def test_cordic_accuracy():
    for step in range(0, 360, 7):
        angle = math.radians(step + 0.3)
        x = round(3000000 * math.cos(angle))
        y = round(3000000 * math.sin(angle))
        expected = angle * 32768 / math.pi
        error = (m.cordic(x, y) - expected + 32768) % 65536 - 32768
        assert abs(error) <= 3


# ----------------------------------------------------------------------------
# Range and tracking
# ----------------------------------------------------------------------------

def test_range_formula():
    assert m.range_cm(16384, 1) == 7500
    assert m.range_cm(65535, 1) == 29999
    assert m.range_cm(3000, 4) == 343
    assert m.range_cm(0, 7) == 0


def test_alpha_beta():
    # p = 1010, e = 16*70 - 1010 = 110, x' = 1010 + 55, v' = 10 + 13
    assert m.alpha_beta(1000, 10, 70, 128, 32, 4095) == (1065, 23)
    assert m.alpha_beta(5, -100, 0, 255, 0, 4095) == (0, -100)
    assert m.alpha_beta(0, 32767, 0, 0, 255, 100) == (100, 32767 - 32640)


def test_record_layout():
    record = dict(valid=1, identity=0xBEEF, phase=0x1234, channel=63, range_valid=1,
                  range=0xABCDE, range_rate=-2, angle=0x3FFFF, angle_rate=-32768, count=255)
    value = m.pack_record(record)
    assert value & 1 == 1
    assert (value >> 1) & 0xFFFF == 0xBEEF
    assert (value >> 40) & 0xFFFFF == 0xABCDE
    assert (value >> 60) & 0xFFFF == 0xFFFE
    assert value >> 118 == 0
    words = m.record_words(value)
    assert not any(m.parity_error(w) for w in words)
    assert m.unpack_record(m.words_record(words)) == record
    assert all(m.parity_error(w) for w in m.record_words(value, invert=True))


def test_track_update_range():
    identity = 0x1111
    first = m.track_update(m.record_words(0), identity, 10, 20000, 5000, 128, 32)
    assert first.new_track and not first.collision
    words = m.record_words(m.pack_record(first.record))

    same = m.track_update(words, identity, 10, 21000, 5000, 128, 32)
    assert not same.measured and same.record["range_valid"] == 0
    assert same.record["phase"] == 21000 and same.record["count"] == 2

    # Channel down by 3: dphi = phi_B - phase
    down = m.track_update(words, identity, 7, 20000 + 3000, 5000, 128, 32)
    assert down.measured and down.record["range_valid"] == 1
    assert down.record["range"] == 16 * m.range_cm(3000, 3)

    other = m.track_update(words, 0x2222, 10, 1, 2, 128, 32)
    assert other.new_track and other.collision
    bad = m.track_update(m.record_words(m.pack_record(first.record), True), identity,
                         10, 1, 2, 128, 32)
    assert bad.new_track and bad.parity and not bad.collision


def test_report_layout():
    record = dict(range=0x12345, angle=0x2ABCD)
    word0, word1 = m.report_words(0xA5, 0xBEEF, 0x3F, 0x1234, 0x5678, record, 0x4321, 128, 0x81)
    assert word0 >> 56 == 0xA5 and (word0 >> 40) & 0xFFFF == 0xBEEF
    assert (word0 >> 34) & 0x3F == 0x3F and (word0 >> 32) & 3 == 0
    assert word0 & 0xFFFFFFFF == 0x12345678
    assert word1 == (0x1234 << 48) | (0x2ABC << 32) | (0x4321 << 16) | (128 << 8) | 0x81


# ----------------------------------------------------------------------------
# Engine rules
# ----------------------------------------------------------------------------

def test_registers_and_refusal():
    engine = m.Engine()
    assert engine.read(m.ADDR_STATUS) == (m.STATUS_IDLE | m.STATUS_READY, False)
    engine.write(m.ADDR_INTAKE, 0xFFFFFFFF)
    assert engine.read(m.ADDR_INTAKE)[0] == 0x3FFF
    assert not engine.write(m.ADDR_CALIBRATION + 5, 0xFFFFFFFF)
    assert engine.read(m.ADDR_CALIBRATION + 5) == (0xFFFFFFFF, False)
    engine.write(m.ADDR_CONTROL, m.CONTROL_ENABLE)
    assert engine.write(m.ADDR_CALIBRATION + 5, 0)
    assert engine.read(m.ADDR_STEERING) == (0, True)
    assert engine.read(m.ADDR_STATUS)[0] == m.STATUS_REFUSED | m.STATUS_READY
    engine.write(m.ADDR_STATUS, 0xFF)
    assert engine.read(m.ADDR_STATUS)[0] == m.STATUS_READY


def test_plant_sets_status_on_read():
    engine = m.Engine()
    engine.write(m.ADDR_CONTROL, m.PLANT_STEERING)
    engine.write(m.ADDR_STEERING + 511, 0x1234)
    engine.write(m.ADDR_CONTROL, 0)
    word, _ = engine.read(m.ADDR_STEERING + 511)
    assert word == 0x80001234 ^ (m.parity(0x1234) << 31)
    assert engine.read(m.ADDR_STATUS)[0] & m.STATUS_STEER_PARITY


def test_counters():
    engine = m.Engine()
    engine.counters["reports"] = 0xFFFF
    engine.count("reports")
    assert engine.counters["reports"] == 0
    engine.counters["error"] = 0xFFFF
    engine.count("error")
    assert engine.counters["error"] == 0xFFFF
    engine.write(m.ADDR_COUNT_ERROR, 0x1234)
    assert engine.read(m.ADDR_COUNT_ERROR)[0] == 0


# ----------------------------------------------------------------------------
# Overrun since the last report
# ----------------------------------------------------------------------------

def test_overrun_flag_register():
    flag = m.OverrunFlag()
    assert flag.store() == 0
    flag.event()
    flag.event()
    assert flag.store() == 1
    assert flag.store() == 0

    # An event in the cycle of a write goes to the next report
    assert flag.store(event=True) == 0
    assert flag.store() == 1

    flag.event(certain=False)
    assert flag.value is None
    flag.event()
    assert flag.value == 1
    flag.event(certain=False)
    assert flag.value == 1
    flag.reset()
    assert flag.value == 0


def test_overrun_doubt_spreads_to_the_next_report():
    engine = m.Engine()
    first, second = m.JobResult(8), m.JobResult(8)
    engine.open = [m.OpenReport(first, loose=True), m.OpenReport(second)]
    engine.overrun(certain=True)
    assert first.overrun is None and second.overrun is None
    engine.open = [m.OpenReport(second)]
    second.overrun = 0
    engine.overrun(certain=True)
    assert second.overrun == 1 and engine.flag.value == 0


def overrun_case(channel=3):
    case = gen_cases.Case("overrun", 1)
    case.setup([channel], gen_cases.intake(1))
    return case, set()


def late(reply):
    reply.delay = (reply.window - reply.air_length) * reply.rounds * m.ELEMENTS + 1500
    return reply


def forced(case, tag, kind):
    return case.reply(tag, 3, rounds=4, window=20, force=1, forced=kind)


def report_lines(case):
    return [line for line in case.lines if line.startswith("E ")]


def test_overrun_set_and_cleared_by_the_next_report():
    case, used = overrun_case()
    tag = case.tag(32, used)
    slow, = case.t(late(case.reply(tag, 3, rounds=4)))
    assert slow.overrun == 0
    case.t(forced(case, tag, "busy"))
    after, = case.t(case.reply(tag, 3, rounds=4))
    assert slow.overrun == 1 and after.overrun == 0
    first, second = report_lines(case)
    assert (int(first.split()[1], 16) >> 32) & 3 == 1
    assert (int(second.split()[1], 16) >> 32) & 3 == 0
    case.d()
    assert case.engine.read(m.ADDR_STATUS)[0] & m.STATUS_OVERRUN


def test_overrun_passes_a_dropped_report():
    case, used = overrun_case()
    tag = case.tag(32, used)
    dropped = late(case.reply(tag, 3, rounds=4))
    length = int((dropped.last_beat + 3000) * m.CLK_SMP_NS)
    assert case.t(dropped, ("host", length, 100), wait=False) == []
    case.t(forced(case, tag, "busy"))
    case.end_host_reset()
    after, = case.t(case.reply(tag, 3, rounds=4))
    assert after.overrun == 1
    assert case.engine.counters["dropped"] == 1


def test_overrun_cleared_by_reset():
    case, used = overrun_case()
    tag = case.tag(32, used)
    case.t(late(case.reply(None, 3, rounds=4, error=1)))
    case.t(forced(case, tag, "busy"))
    case.d()
    assert case.engine.flag.value == 1
    case.z("smp")
    assert case.engine.flag.value == 0
    case.configure(gen_cases.intake(1))
    case.w(m.ADDR_CONTROL, m.CONTROL_ENABLE)
    after, = case.t(case.reply(tag, 3, rounds=4))
    assert after.overrun == 0


def test_overrun_kept_by_track_clear():
    engine = m.Engine()
    engine.flag.event()
    engine.clear_tracks()
    assert engine.flag.value == 1

    case, used = overrun_case()
    tag = case.tag(32, used)
    case.z("smp", wait=40)
    case.t(forced(case, tag, "disabled"))
    case.d()
    case.configure(gen_cases.intake(1))
    case.w(m.ADDR_CONTROL, m.CONTROL_ENABLE)
    after, = case.t(case.reply(tag, 3, rounds=4))
    assert after.overrun == 1


def test_overrun_window_on_enabled_engine_refused():
    case, used = overrun_case()
    try:
        case.t(forced(case, case.tag(32, used), "disabled"))
    except m.ModelError:
        return
    raise AssertionError("a window forced onto an enabled engine was taken as an overrun")


def test_overrun_unknown_behind_held_port():
    case, used = overrun_case()
    tag = case.tag(32, used)
    case.hold()
    results = []
    for _ in range(m.REPORT_SLOTS + 1):
        results += case.t(case.reply(tag, 3, rounds=4))
    for _ in range(2):
        case.t(case.reply(None, 3, rounds=4, window=24, error=1, force=1, forced="either"))
    case.d()
    assert [result.overrun for result in results] == [0] * m.REPORT_SLOTS + [None]
    lines = report_lines(case)
    assert all(len(line.split()) == 3 for line in lines[:-1])
    assert lines[-1].split()[3] == "%016x" % (m.OVERRUN_SINCE_LAST | m.LOST_SINCE_LAST)
    after, = case.t(case.reply(tag, 3, rounds=4))
    assert after.overrun == 0


def sweep_group(case, used):
    empty = case.reply(None, 3, rounds=2, window=8, error=1)
    empty.delay = (empty.window - empty.air_length) * empty.rounds * m.ELEMENTS \
        + m.REPORT_BOUND + m.TIMING_MARGIN
    return [case.reply(case.tag(16, used), 3, rounds=2), empty,
            case.reply(None, 3, rounds=2, window=4, error=1, force=1, forced="busy"),
            case.reply(case.tag(16, used), 3, rounds=2)]


def test_overrun_sweep_leaves_both_reports_open():
    case, used = overrun_case()
    case.overrun_sweep(3, 2, sweep_group(case, used))
    assert case.lines.count("O 3 2") == 1
    lines = report_lines(case)
    assert len(lines) == 6 and case.lines.count("D") == 3
    assert all(line.split()[3] == "%016x" % m.OVERRUN_SINCE_LAST for line in lines)
    assert case.engine.flag.value == 0


def test_overrun_sweep_needs_one_forced_window():
    case, used = overrun_case()
    group = sweep_group(case, used)
    try:
        case.overrun_sweep(3, 2, group[:2] + group[3:])
    except m.ModelError:
        return
    raise AssertionError("an overrun sweep without a forced window was written")


# ----------------------------------------------------------------------------
# Replies lost since the last report
# ----------------------------------------------------------------------------

def test_lost_flag_register():
    flag = m.LostFlag()
    flag.event()
    assert flag.store(event=True) == 1
    assert flag.store() == 1
    assert flag.store() == 0
    flag.event(certain=False)
    flag.reset()
    assert flag.value == 0


def test_lost_time_and_discard_go_to_the_next_report():
    case, used = overrun_case()
    tag = case.tag(32, used)
    before, = case.t(case.reply(tag, 3, rounds=4))
    case.d()
    case.setting(m.ADDR_TIMEOUT, 400)
    assert case.t(case.stale(3, rounds=2)) == []
    case.setting(m.ADDR_TIMEOUT, 0x10000)
    after, = case.t(case.reply(tag, 3, rounds=4))
    following, = case.t(case.reply(tag, 3, rounds=4))
    assert (before.lost, after.lost, following.lost) == (0, 1, 0)
    assert case.engine.counters["timeout"] == 1 and case.engine.counters["discarded"] == 1
    word0 = int(report_lines(case)[1].split()[1], 16)
    assert word0 & m.LOST_SINCE_LAST


def test_lost_doubt_within_the_report_bound():
    engine = m.Engine()
    first, second = m.JobResult(8), m.JobResult(8)
    engine.open = [m.OpenReport(first, t0=1000)]
    engine.lost(at=1000 + m.REPORT_BOUND)
    assert first.lost is None and engine.lost_flag.value is None
    engine.report_written(second, 0)
    assert second.lost is None

    # Before t0, or after the bound with margin, the order is certain
    first, second = m.JobResult(8), m.JobResult(8)
    engine = m.Engine()
    engine.open = [m.OpenReport(first, t0=1000), m.OpenReport(second, t0=3000)]
    engine.lost(at=1000 + m.REPORT_BOUND + m.TIMING_MARGIN)
    assert first.lost == 0 and second.lost == 1 and engine.lost_flag.value == 0


def test_lost_forced_discard_after_a_slow_reply():
    case, used = overrun_case()
    tag = case.tag(32, used)
    slow, = case.t(late(case.reply(tag, 3, rounds=4)))
    case.t(forced(case, tag, "busy"))
    after, = case.t(case.reply(tag, 3, rounds=4))
    assert slow.overrun == 1 and slow.lost is None and after.lost is None
    first, second = report_lines(case)
    assert int(first.split()[3], 16) == m.LOST_SINCE_LAST
    assert int(second.split()[3], 16) == m.LOST_SINCE_LAST


def test_lost_passes_a_dropped_report():
    case, used = overrun_case()
    tag = case.tag(32, used)
    case.setting(m.ADDR_TIMEOUT, 400)
    case.t(case.stale(3, rounds=4))
    case.quiet()
    case.setting(m.ADDR_TIMEOUT, 0x10000)
    dropped = late(case.reply(tag, 3, rounds=4))
    length = int((dropped.last_beat + 3000) * m.CLK_SMP_NS)
    assert case.t(dropped, ("host", length, 100), wait=False) == []
    case.end_host_reset()
    after, = case.t(case.reply(tag, 3, rounds=4))
    assert after.lost == 1


def test_lost_cleared_by_reset_and_kept_by_track_clear():
    case, used = overrun_case()
    tag = case.tag(32, used)
    case.t(late(case.reply(None, 3, rounds=4, error=1)))
    case.t(forced(case, tag, "busy"))
    case.d()
    assert case.engine.lost_flag.value == 1
    case.z("smp")
    assert case.engine.lost_flag.value == 0
    case.configure(gen_cases.intake(1))
    case.w(m.ADDR_CONTROL, m.CONTROL_ENABLE)
    after, = case.t(case.reply(tag, 3, rounds=4))
    assert after.lost == 0
    case.d()

    case.z("smp", wait=40)
    case.t(forced(case, tag, "disabled"))
    case.d()
    case.configure(gen_cases.intake(1))
    case.w(m.ADDR_CONTROL, m.CONTROL_ENABLE)
    after, = case.t(case.reply(tag, 3, rounds=4))
    assert after.lost == 1


def test_lost_unknown_behind_held_port():
    case, used = overrun_case()
    tag = case.tag(32, used)
    case.hold()
    results = []
    for _ in range(m.REPORT_SLOTS + 1):
        results += case.t(case.reply(tag, 3, rounds=4))
    case.t(case.reply(None, 3, rounds=4, window=24, error=1, force=1, forced="either"))
    case.d()
    assert [result.lost for result in results] == [0] * m.REPORT_SLOTS + [None]
    after, = case.t(case.reply(tag, 3, rounds=4))
    assert after.lost == 0


def test_overrun_sweep_fixes_the_lost_flag():
    case, used = overrun_case()
    case.overrun_sweep(3, 2, sweep_group(case, used))
    words = [int(line.split()[1], 16) for line in report_lines(case)]
    assert [(word >> 33) & 1 for word in words] == [0, 1] * 3


def lost_group(case, used):
    first = case.reply(case.tag(8, used), 3, rounds=2)
    first.delay = (first.window - first.air_length) * first.rounds * m.ELEMENTS + 400
    slot = case.reply(None, 3, rounds=2, window=4, error=1, force=1, forced="busy")
    slot.delay = 400 + 200 - slot.end_cycles
    return [first, slot, case.reply(case.tag(8, used), 3, rounds=2)]


def test_lost_sweep_leaves_both_reports_open():
    case, used = overrun_case()
    case.lost_sweep(3, 2, lost_group(case, used))
    assert case.lines.count("K 3 2") == 1
    lines = report_lines(case)
    assert len(lines) == 6
    assert all(line.split()[3] == "%016x" % m.LOST_SINCE_LAST for line in lines)
    assert [(int(line.split()[1], 16) >> 32) & 1 for line in lines] == [1, 0] * 3


def test_lost_sweep_needs_one_forced_window():
    case, used = overrun_case()
    group = lost_group(case, used)
    try:
        case.lost_sweep(3, 2, group[:1] + group[2:])
    except m.ModelError:
        return
    raise AssertionError("a lost sweep without a forced window was written")


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def test_flush_behind_held_port():
    case = gen_cases.Case("flush", 1)
    case.setup([3], gen_cases.intake(1))
    used = set()
    case.hold()
    for _ in range(3):
        case.t(case.reply(case.tag(32, used), 3, rounds=4))
    first = [line for line in case.lines if line.startswith("E ")][0]
    case.quiet()
    case.hold(150)
    case.z("smp")
    expected = [index for index, line in enumerate(case.lines) if line.startswith("E ")]
    assert [case.lines[index] for index in expected] == [first]
    assert expected[0] > case.lines.index("Z smp 250 now")
    assert case.held is None


def test_release_into_flush():
    for edge, arriving in ((0, 2), (1, 2), (2, 3), (3, 3)):
        case = gen_cases.Case("release", 1)
        case.setup([3], gen_cases.intake(1))
        used = set()
        case.hold()
        for _ in range(5):
            case.t(case.reply(case.tag(32, used), 3, rounds=2))
        held = [line for line in case.lines if line.startswith("E ")]
        case.quiet()
        assert case.release_into_flush(edge) == arriving
        kept = [line for line in case.lines if line.startswith("E ")]
        assert kept == held[:arriving]
        assert case.lines.index("P 250 %d" % edge) < case.lines.index(kept[0])
        assert case.held is None


def test_ring_release_edges():
    case = gen_cases.Case("release", 1)
    case.ring_release(m.ADDR_TRACKER, 0x1144, 2)
    assert case.engine.read(m.ADDR_TRACKER)[0] == m.DEFAULTS[m.ADDR_TRACKER]
    case.ring_release(m.ADDR_TRACKER, 0x2255, 3)
    assert case.engine.read(m.ADDR_TRACKER)[0] == 0x2255
    assert case.lines[-1] == "L 0004 00002255 3"


def test_scan_resets_every_domain():
    case = gen_cases.Case("scan", 1)
    case.w(m.ADDR_INTAKE, 0x9)
    case.scan(900)
    assert case.engine.read(m.ADDR_INTAKE)[0] == m.DEFAULTS[m.ADDR_INTAKE]
    assert "S 900" in case.lines


def test_workload_fills_the_buffer():
    stored = []
    for line in gen_cases.run_workload().lines:
        if line.startswith("T "):
            fields = line.split()
            code, window, nbits, gap, force = (int(fields[i]) for i in (4, 7, 8, 12, 13))
            assert gap == 0 and force == 0
            stored.append(min(m.reference_length(code, nbits), window, m.BUFFER_HALF_SYMBOLS))
    assert max(stored) == m.BUFFER_HALF_SYMBOLS


def case_replies(case):
    """T lines of a case with the INTAKE and TIMEOUT settings in force, and the phase."""
    settings = dict(m.DEFAULTS)
    phase = "sustained"
    replies = []
    for line in case.lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "W" and int(fields[1], 16) in settings:
            settings[int(fields[1], 16)] = int(fields[2], 16)
        elif fields[0] == "M":
            phase = fields[1]
        elif fields[0] == "T":
            values = [int(value) for index, value in enumerate(fields[1:]) if index != 8]
            reply = m.Reply(tag=values[0], dtag=values[1], channel=values[2], code=values[3],
                            period=values[4], rounds=values[5], window=values[6],
                            bits=[0] * values[7], delay=values[8], error=values[9],
                            gap=values[10], force=values[11], noise=values[12], seed=values[13],
                            amplitudes=[])
            replies.append((reply, settings[m.ADDR_INTAKE], settings[m.ADDR_TIMEOUT], phase))
    return replies


def test_workload_slow_replies():
    case = gen_cases.run_workload()
    sustained = [reply for reply, _, _, phase in case_replies(case) if phase == "sustained"]
    slow = [(reply, intake, timeout) for reply, intake, timeout, phase in case_replies(case)
            if phase == "slow"]
    assert len(sustained) == 18 and len(slow) == len(gen_cases.SLOW_REPLIES)

    rounds = {0: set(), 1: set()}
    for reply, intake, timeout in slow:
        shift, period, code = intake & 7, (intake >> 3) & 0x3FF, intake >> 13
        assert (code, period) == (reply.code, reply.period)
        assert reply.window == reply.air_length
        assert 0 <= reply.last_beat - reply.data_end_cycles <= 4
        assert reply.last_beat < reply.window_cycles
        assert timeout == gen_cases.SLOW_TIMEOUT
        if code:
            assert period > 0 and reply.rounds % (2 * period) == 0
        rounds[code].add(reply.rounds)
    assert min(rounds[0]) == 1 and max(rounds[0]) == 1024
    assert min(rounds[1]) <= 4 and max(rounds[1]) == 1024

    # The longest correlation, and the reply of a 54-half-symbol window
    assert any(m.correlation_length(reply.code, reply.nbits, reply.window)[0] == 256
               for reply, _, _ in slow)
    assert any((reply.code, reply.period, reply.rounds, reply.window, reply.nbits,
                reply.channel, reply.last_beat - reply.data_end_cycles, intake & 7)
               == (0, 0, 64, 54, 20, 3, 4, 4) for reply, intake, _ in slow)


def test_first_beat_after_the_opening_cycle():
    replies = [(reply, timeout) for reply, _, timeout, _ in case_replies(gen_cases.run_tracking())
               if reply.first_beat < reply.rounds * m.ELEMENTS]
    assert [reply.first_beat for reply, _ in replies] == [1, 2, 3]
    for reply, timeout in replies:
        assert (reply.tag, reply.dtag, reply.channel) == (4, 4, 9)
        assert (reply.rounds, reply.window, reply.nbits) == (1, 20, 5)
        assert reply.last_beat == reply.first_beat + 4
        assert timeout == 500

    case, used = overrun_case()
    reply = case.reply(case.tag(5, used), 3, rounds=1, window=20)
    reply.delay -= reply.first_beat
    try:
        case.t(reply)
    except m.ModelError:
        return
    raise AssertionError("a first beat in the opening cycle was accepted")


def test_report_bounds():
    assert m.report_bound(1) == 1500
    assert m.report_bound(2) == 1200
    assert m.REPORT_BOUND >= max(m.report_bound(lanes) for lanes in (1, 2))
    try:
        m.report_bound(4)
    except m.ModelError:
        return
    raise AssertionError("a lane count of 4 was accepted")


def test_generator_is_deterministic():
    first = [case.text() for case in gen_cases.build_all()]
    second = [case.text() for case in gen_cases.build_all()]
    assert first == second


def test_committed_cases_are_current():
    if not os.path.isdir(CASES_DIR):
        return
    for case in gen_cases.build_all():
        path = os.path.join(CASES_DIR, case.name + ".txt")
        with open(path) as handle:
            assert handle.read() == case.text(), path


# The workload's slow replies, with half-symbols of up to 1,024 rounds, take
# most of its cycles
def test_case_budget():
    for case in gen_cases.build_all():
        limit = 700000 if case.name == "workload" else 150000
        assert case.cycles < limit, (case.name, case.cycles)
        assert case.lines[0].startswith("# Generated by model/gen_cases.py")


if __name__ == "__main__":
    failed = 0
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_")]
    for name, test in tests:
        try:
            test()
            print("PASS", name)
        except Exception as error:
            failed += 1
            print("FAIL", name, repr(error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    sys.exit(1 if failed else 0)
