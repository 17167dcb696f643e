"""Checks of the reference model against hand-worked examples and of the committed cases.

Runs under pytest or as a plain script.
"""

import random
import shutil
import subprocess
import sys
import tempfile
from dataclasses import replace
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import rre_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"
CASE_NAMES = ["workload", "review", "framing", "rst_rx", "rst_core", "rst_cfg", "rst_fab",
              "fast", "backpressure", "config", "take"]
ECO_CASES = ROOT / "eco" / "cases"
ECO_CASE_NAMES = CASE_NAMES + ["boundary", "zone_full_scale"]


def make_config(template, guard=2, amp_shift=16, recip=26214, slot_base=0, slot_pitch=0x2000):
    """Configuration through register writes, with the other registers at reset."""
    registers = model.Registers()
    padded = list(template) + [(0, 0)] * (model.TEMPLATE_TAPS - len(template))
    for k, (i, q) in enumerate(padded):
        registers.write(model.TEMPLATE0 + 4 * k, model.pack_tap(i, q))
    registers.write(model.GUARD, guard)
    registers.write(model.SCALE, amp_shift << 16 | recip)
    registers.write(model.SLOT_BASE, slot_base)
    registers.write(model.SLOT_PITCH, slot_pitch)
    registers.write(model.CTRL, 0x3)
    return registers.config()


def empty_round():
    return [(0, 0)] * model.TAPS


# Most examples use the two-tap template T0 = 8,192 and T1 = 16,384 (I only),
# so E_T = 2^26 + 2^28 and RECIP = round(2^43 / E_T) = 26,214 with AMP_SHIFT 16.
TWO_TAPS = [(8192, 0), (16384, 0)]


# arithmetic

def test_magnitude():
    # 2,048,000 + 614,400 / 2 = 2,355,200 = 1,150 * 2,048
    assert model.magnitude(2048 * 1000, -2048 * 300) == 1150
    assert model.magnitude(-4095, 1) == 1
    assert model.magnitude(-3 * 2048, -5 * 2048) == 6


def test_saturation():
    assert model.sat16(-30000 - 5000) == -32768
    assert model.sat16(40000) == 32767
    assert model.sat16(-32768) == -32768


def test_template_clamp():
    registers = model.Registers()
    registers.write(model.TEMPLATE0, 0x80008000)
    registers.write(model.TEMPLATE0 + 28, 0x7FFF8001)
    registers.write(model.CTRL, 0x3)
    template = registers.config().template
    assert template[0] == (-32767, -32767)
    assert template[7] == (-32767, 32767)


def test_commit():
    registers = model.Registers()
    registers.write(model.DETECT_THR, 0x12345678)
    assert registers.config().detect_thr == 0x1000
    assert not registers.config().enable
    registers.write(model.CTRL, 0x3)
    assert registers.config().detect_thr == 0x345678
    assert registers.config().enable
    registers.write(model.GUARD, 7)
    assert registers.config().guard == 2


def test_record_fields():
    record = model.Record(time=0x89ABCDEF, peak=0x123456, round_number=0x13, slot=15,
                          responder=2, further=True, edge_clipped=True)
    assert record.pack() == 0x0EF3123489ABCDEF


# one slot, worked by hand

def test_single_responder():
    # r[20] = 8,192: c(19) = T1 r[20] = 2^27 and c(20) = T0 r[20] = 2^26, so
    # m(19) = 65,536 and m(20) = 32,768. Te = 32,768, the walk stops at lag 18
    # (m = 0), E = 19 and q = 64 * 32,768 / 65,536 = 32, time = 64 * 18 + 32.
    cir = empty_round()
    cir[20] = (8192, 0)
    result = model.process_round(cir, make_config(TWO_TAPS))
    slot = result.slots[0]
    assert slot.peak_lags == [19]
    assert [record.pack() for record in slot.records] == [(65536 >> 8) << 32 | 1184]

    # sI = 2^27 >> 16 = 2,048, aI = 2,048 * 26,214 >> 15 = 1,638, so
    # d = (3,276, 6,552) on taps 19 and 20. Pass 2 then sees m(18) = 26,208,
    # m(19) = 16 and m(20) = 6,560, all within the guard of lag 19.
    assert result.residual[19] == (-3276, 0)
    assert result.residual[20] == (1640, 0)
    assert slot.passes == 2
    assert slot.pass_results[1].peak == 0
    assert result.passes == 2 + 15


def test_guard_zero_finds_the_residual():
    # Without the guard, pass 2 takes lag 18 (P = 26,208, Te = 13,104, E = 18,
    # q = 32), so record 0 gets the further flag.
    cir = empty_round()
    cir[20] = (8192, 0)
    slot = model.process_round(cir, make_config(TWO_TAPS, guard=0)).slots[0]
    assert slot.peak_lags[:2] == [19, 18]
    assert slot.records[0].further
    assert slot.records[1].time == 64 * 17 + 32
    assert slot.records[1].peak == 26208


def test_fraction_clamp():
    # NOISE_THR above the peak makes Te = P = hi, so 64 * (Te - lo) / (hi - lo)
    # is 64 and q is clamped to 63.
    cir = empty_round()
    cir[20] = (8192, 0)
    config = replace(make_config(TWO_TAPS), noise_thr=0xFFFFFF)
    record = model.process_round(cir, config).slots[0].records[0]
    assert record.time == 64 * 18 + 63


def test_equal_neighbour_is_no_candidate():
    # m(20) = m(21) = 8 * 5,000: lag 20 is not above lag 21, so lag 21 is the peak.
    cir = empty_round()
    cir[20] = (5000, 0)
    cir[21] = (0, -5000)
    slot = model.process_round(cir, make_config([(16384, 0)])).slots[0]
    assert slot.pass_results[0].magnitudes[20:22] == [40000, 40000]
    assert slot.peak_lags[0] == 21


def test_edge_clipped_at_lag_zero():
    # A responder at lag 0 of slot 3, with a slot base that wraps past 2^32.
    cir = empty_round()
    cir[3 * 128] = (0, -8192)
    config = make_config([(16384, 0)], slot_base=0xFFFFC000)
    slot = model.process_round(cir, config).slots[3]
    record = slot.records[0]
    assert record.edge_clipped
    assert record.time == (0xFFFFC000 + 3 * 0x2000) & 0xFFFFFFFF == 0x2000


def test_edge_walk_depth():
    # A single-tap template gives m(L) = 8 |r[L]|. A ramp of 4,000 + 100 (L - 30)
    # up to a peak of 8,000 at lag 50 stays above Te = 32,000 down to lag 34,
    # which is the peak less 16, so the edge is clipped there.
    cir = empty_round()
    for lag in range(30, 50):
        cir[lag] = (4000 + 100 * (lag - 30), 0)
    cir[50] = (8000, 0)
    config = make_config([(16384, 0)])
    record = model.process_round(cir, config).slots[0].records[0]
    assert record.edge_clipped
    assert record.time == 64 * 34

    # With lag 34 at 3,000 (m = 24,000) the walk stops there: E = 35,
    # q = 64 * 8,000 / 12,000 = 42.
    cir[34] = (3000, 0)
    record = model.process_round(cir, config).slots[0].records[0]
    assert not record.edge_clipped
    assert record.time == 64 * 34 + 42


def test_next_slot_taps_are_corrected():
    # r[128] = 8,192 peaks at lag 127 of slot 0 (m(127) = 65,536 against
    # m(128) = 32,768). Pass 2 writes taps 127 and 128 back as -3,276 and 1,640.
    # Slot 1 then sees 1,640 at lag 0 (m = 6,560, a clipped record), and its
    # own pass 2 corrects taps 128 and 129 by aI = 205 * 26,214 >> 15 = 163,
    # that is d = (326, 652).
    cir = empty_round()
    cir[128] = (8192, 0)
    result = model.process_round(cir, make_config(TWO_TAPS))
    assert result.slots[0].peak_lags == [127]
    assert result.slots[0].records[0].time == 64 * 126 + 32
    slot = result.slots[1]
    assert slot.peak_lags == [0]
    assert slot.records[0].edge_clipped
    assert slot.records[0].peak == 6560
    assert slot.records[0].time == 0x2000
    assert result.residual[127:130] == [(-3276, 0), (1314, 0), (-652, 0)]


def test_last_slot_reads_zeros():
    # Tap 2,047 meets T7 at lag 120 only, and slot 0's first taps never appear
    # in slot 15.
    cir = empty_round()
    cir[0] = (20000, 0)
    cir[2047] = (8192, 0)
    template = [(0, 0)] * 7 + [(16384, 0)]
    result = model.process_round(cir, make_config(template))
    assert result.slots[15].peak_lags == [120]
    assert result.slots[15].passes == 2


def test_exact_cancellation():
    # T = (16,384, -16,384) against r[40] = -30,000 and r[41] = 30,000:
    # c(40) = -983,040,000, sI = -15,000, and with the right RECIP of 16,384
    # aI = -7,500 and d = (-30,000, 30,000), so both taps cancel.
    template = [(16384, 0), (-16384, 0)]
    cir = empty_round()
    cir[40] = (-30000, 0)
    cir[41] = (30000, 0)
    result = model.process_round(cir, make_config(template, recip=16384))
    assert result.slots[0].peak_lags == [40]
    assert result.residual[40:42] == [(0, 0), (0, 0)]

    # Twice that RECIP gives d = (-60,000, 60,000), saturated to
    # (-32,768, 32,767), and the taps come out as 2,768 and -2,767.
    result = model.process_round(cir, make_config(template, recip=32768))
    assert result.residual[40:42] == [(2768, 0), (-2767, 0)]
    assert result.slots[0].saturations == {"correction": 2}


def test_saturating_residual():
    # T = (4,096, 16,384), r[40] = -25,000 and r[41] = 32,767: lag 40 wins with
    # c = 434,454,528, sI = 6,629, and an overlarge RECIP of 65,535 gives
    # aI = 13,257 and d = (13,257, 53,028 -> 32,767). Tap 40 becomes
    # -25,000 - 13,257 = -38,257, which saturates to -32,768 instead of
    # wrapping to 27,279.
    template = [(4096, 0), (16384, 0)]
    cir = empty_round()
    cir[40] = (-25000, 0)
    cir[41] = (32767, 0)
    result = model.process_round(cir, make_config(template, recip=65535))
    slot = result.slots[0]
    assert slot.peak_lags == [40]
    assert slot.pass_results[0].peak == 212136
    assert result.residual[40:42] == [(-32768, 0), (0, 0)]
    assert slot.saturations == {"correction": 1, "residual": 1}


# framing

def feed(ingest, count, last_at=None, first_value=0):
    rounds = []
    for tap in range(count):
        cir = ingest.push(first_value + tap, tap == last_at)
        if cir is not None:
            rounds.append(cir)
    return rounds


def test_framing():
    ingest = model.Ingest()
    assert feed(ingest, 1000, last_at=999) == []
    assert ingest.dropped == 1

    # tap 2,047 without tlast, then five taps discarded up to the tlast
    assert feed(ingest, 2048) == []
    assert ingest.dropped == 2
    assert feed(ingest, 5, last_at=4) == []
    assert ingest.dropped == 2

    assert feed(ingest, 1, last_at=0) == []
    assert ingest.dropped == 3

    rounds = feed(ingest, 2048, last_at=2047, first_value=7)
    assert len(rounds) == 1 and rounds[0][0] == (7, 0)
    assert ingest.dropped == 3


def test_resets():
    ingest = model.Ingest()
    feed(ingest, 10)
    ingest.reset(counted=True)
    assert ingest.dropped == 1
    ingest.reset(counted=True)
    assert ingest.dropped == 1
    feed(ingest, 10)
    ingest.reset(counted=False)
    assert ingest.dropped == 0


def test_drop_count_stops():
    ingest = model.Ingest()
    for _ in range(65540):
        ingest.push(0, True)
    assert ingest.dropped == 65535


def test_core_reset_in_stream():
    # Round 0 is taken and lost, round 1 is cut at tap 100, its tail drops,
    # and round 2 becomes round 0.
    cir = empty_round()
    cir[20] = (8192, 0)
    words = [(model.pack_tap(i, q), int(tap == 2047)) for tap, (i, q) in enumerate(cir)] * 3
    config = make_config(TWO_TAPS)
    result = model.run_stream([config], words, model.RESET_CORE, 2048 + 100)
    assert result.dropped == 1
    assert result.finished == 1
    assert result.first_exact == 1
    assert [model.unpack_record(word)["round"] for word in result.records] == [0, 0]

    result = model.run_stream([config], words, model.RESET_RX, 2048 + 100)
    assert result.dropped == 2
    assert result.finished == 2
    assert [model.unpack_record(word)["round"] for word in result.records] == [0, 1]


# committed cases

def test_cases_match_model():
    for name in CASE_NAMES:
        assert model.check_case(CASES / name) == [], name


def test_cases_are_generated():
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--out", folder],
                       check=True, stdout=subprocess.DEVNULL)
        for path in sorted(Path(folder).rglob("*")):
            if path.is_file():
                committed = CASES / path.relative_to(folder)
                assert committed.exists(), committed
                assert committed.read_bytes() == path.read_bytes(), committed


def test_check_fails_on_a_changed_record():
    with tempfile.TemporaryDirectory() as folder:
        copy = Path(folder) / "workload"
        shutil.copytree(CASES / "workload", copy)
        lines = (copy / "expect.hex").read_text().splitlines()
        lines[5] = f"{int(lines[5], 16) ^ 1:016x}"
        (copy / "expect.hex").write_text("\n".join(lines) + "\n")
        assert model.check_case(copy) != []


# slot boundary of release 1.1

# The bench's amplitudes against the template, None for full scale, at a few phases.
BENCH_AMPLITUDES = (0.15, 0.5, 1.0, 1.6, 2.2, None)
PHASES = (0, 45, 100, 160, 250)


def quiet_round(layout):
    return gen_cases.synthesize(layout, random.Random(0), quiet_slots=range(model.SLOTS))


def found_lags(slot):
    return [result.peak_lag for result in slot.pass_results if result.found]


def packed(slot):
    return [record.pack() for record in slot.records]


def test_zone_rules_out_the_next_slot_sidelobe():
    # A tag at lag t of slot 1 puts its sidelobe at lag 125 + t of slot 0. Release 1.0 finds it
    # whenever DETECT_THR is below it. Release 1.1 finds no lag of the zone at any DETECT_THR,
    # and slot 0 leaves slot 1's taps as they are, so the tag's records are those it has with
    # slot 0 all zeros. Slot 0 still finds the precursor of strong tags at low thresholds.
    review = gen_cases.review_setting().config()
    slot_0 = slice(0, model.SLOT_TAPS)
    slot_1 = slice(model.SLOT_TAPS, 2 * model.SLOT_TAPS)
    precursors = 0
    for lag in (0, 1, 2):
        for amplitude in BENCH_AMPLITUDES:
            for phase in PHASES:
                cir = quiet_round({1: [gen_cases.tag(lag, amplitude, phase)]})
                emptied = list(cir)
                emptied[slot_0] = [(0, 0)] * model.SLOT_TAPS
                first = model.process_slot(list(cir), 0, replace(review, detect_thr=0), 0)
                sidelobe = first.pass_results[0].magnitudes[125 + lag]
                for threshold in sorted({0, 1, 100, 700, 1000, 2000, 10000, 24000,
                                         sidelobe - 1, sidelobe, 2 * sidelobe}):
                    config = replace(review, detect_thr=threshold)
                    case = f"tag at lag {lag}, {amplitude}, phase {phase}, DETECT_THR {threshold}"
                    earlier = model.process_slot(list(cir), 0, config, 0, model.RELEASE_1_0)
                    assert (125 + lag in found_lags(earlier)) == (threshold < sidelobe), case

                    residual = list(cir)
                    slot = model.process_slot(residual, 0, config, 0, model.RELEASE_1_1)
                    assert all(found < model.ZONE_FIRST for found in found_lags(slot)), case
                    assert residual[slot_1] == cir[slot_1], case
                    tag_slot = model.process_slot(residual, 1, config, 0, model.RELEASE_1_1)
                    alone = list(emptied)
                    model.process_slot(alone, 0, config, 0, model.RELEASE_1_1)
                    alone_slot = model.process_slot(alone, 1, config, 0, model.RELEASE_1_1)
                    assert packed(tag_slot) == packed(alone_slot), case
                    precursors += bool(slot.records)
    assert precursors > 0


def test_zone_keeps_a_responder_alone():
    # A responder at lags 119 to 127 with nothing in the next slot is found and timed as in
    # release 1.0. What the two releases find after it agrees too, unless its cancellation
    # saturates: a saturated cancellation at lag 127 leaves a residual at lags 128 to 130 whose
    # floor can hold back a residual peak that release 1.0 recorded.
    review = gen_cases.review_setting().config()
    for lag in range(model.ZONE_FIRST, model.SLOT_TAPS):
        for amplitude in BENCH_AMPLITUDES:
            for phase in PHASES:
                cir = quiet_round({0: [gen_cases.tag(lag, amplitude, phase)]})
                for threshold in (0, 1000, 24000):
                    config = replace(review, detect_thr=threshold)
                    case = f"responder at {lag}, {amplitude}, phase {phase}, DETECT_THR {threshold}"
                    earlier = model.process_slot(list(cir), 0, config, 0, model.RELEASE_1_0)
                    slot = model.process_slot(list(cir), 0, config, 0, model.RELEASE_1_1)
                    assert abs(slot.peak_lags[0] - lag) <= 1, case
                    assert slot.peak_lags[0] == earlier.peak_lags[0], case
                    first, first_earlier = slot.records[0], earlier.records[0]
                    assert (first.time, first.peak, first.edge_clipped) == \
                        (first_earlier.time, first_earlier.peak, first_earlier.edge_clipped), case
                    if not slot.saturations:
                        assert packed(slot) == packed(earlier), case


def test_zone_floor_at_its_quarter():
    # Z with bit 17 set and clear, against m(128) one below 4Z and at 4Z
    for zone in (475160, 271828):
        for far, kept in ((4 * zone - 1, True), (4 * zone, False)):
            magnitudes = [0] * model.FAR_LAGS.stop
            magnitudes[121] = zone
            magnitudes[128] = far
            lag, peak = model.find_peak(magnitudes, [], 2, model.RELEASE_1_1)
            assert (lag, peak) == ((121, zone) if kept else (None, 0)), (zone, far)


def test_zone_floor_flips_at_full_scale():
    # The pairs of the full-scale zone step, with the responder scaled by up to 1% either way.
    # Z lies between 2^18 and 2^19, m of the tag's main lobe between 2^20 and 2^21 and within
    # 2^20 of 4Z, and the responder is kept exactly while 4Z is above m of every lag 128 to 130.
    config = gen_cases.zone_full_scale_setting().config()
    for _, pairs in gen_cases.ZONE_FULL_SCALE_ROUNDS:
        for tag_lag, tag_amplitude, tag_phase, amplitude, phase, kept in pairs:
            lag = 121 + tag_lag
            outcomes = set()
            for step in range(-10, 11):
                scaled = round(amplitude * (1 + step / 1000), 6)
                layout = {0: [gen_cases.Responder(lag, scaled, phase)],
                          1: [gen_cases.tag(tag_lag, tag_amplitude, tag_phase)]}
                slot = model.process_slot(quiet_round(layout), 0, config, 0, model.RELEASE_1_1)
                magnitudes = slot.pass_results[0].magnitudes
                zone = magnitudes[lag]
                far = max(magnitudes[each] for each in model.FAR_LAGS)
                case = f"responder at {lag}, {scaled}, tag at {tag_lag}, {tag_amplitude}"
                assert 2 ** 18 <= zone < 2 ** 19 and 2 ** 20 <= far < 2 ** 21, case
                assert abs(far - 4 * zone) < 2 ** 20, case
                assert slot.peak_lags == ([lag] if far < 4 * zone else []), case
                outcomes.add(far < 4 * zone)
                if step == 0:
                    assert (far < 4 * zone) == kept, case
            assert outcomes == {True, False}, (lag, tag_amplitude, tag_phase)


def test_eco_cases_match_model():
    for name in ECO_CASE_NAMES:
        assert model.check_case(ECO_CASES / name, model.RELEASE_1_1) == [], name


def test_eco_cases_are_generated():
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--release", "1.1",
                        "--out", folder], check=True, stdout=subprocess.DEVNULL)
        written = sorted(path.relative_to(folder) for path in Path(folder).rglob("*")
                         if path.is_file())
        committed = sorted(path.relative_to(ECO_CASES) for path in ECO_CASES.rglob("*")
                           if path.is_file())
        assert written == committed
        for path in written:
            assert (ECO_CASES / path).read_bytes() == (Path(folder) / path).read_bytes(), path


def test_eco_checks_fail_under_release_1_0():
    # The cases and the plan of release 1.1 must not hold under release 1.0.
    for name in ("review", "boundary", "zone_full_scale"):
        assert model.check_case(ECO_CASES / name, model.RELEASE_1_0) != [], name
    config = gen_cases.review_setting().config()
    for plan in (gen_cases.ECO_ROUND_1, gen_cases.ECO_ROUND_2, gen_cases.ECO_ROUND_3):
        try:
            gen_cases.review_round(random.Random(202), plan, config, (), model.RELEASE_1_0)
        except gen_cases.CaseError:
            continue
        raise AssertionError("a plan of release 1.1 holds under release 1.0")


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:  # a crash fails too
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
        else:
            print(f"ok   {name}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
