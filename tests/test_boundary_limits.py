"""The limits of release 1.1's zone floor that the specification states."""

import random
import sys
from dataclasses import replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import gen_cases  # noqa: E402
import rre_model as model  # noqa: E402

R = gen_cases.Responder


def quiet_round(layout, config, release):
    cir = gen_cases.synthesize(layout, random.Random(1), quiet_slots=range(model.SLOTS))
    return model.process_round(cir, config, 0, release)


def low_threshold():
    return replace(gen_cases.review_setting().config(), detect_thr=1000)


def test_bench_templates_keep_their_sidelobes_under_the_floor():
    settings = (gen_cases.standard_setting, gen_cases.review_setting, gen_cases.full_scale_setting,
                gen_cases.peak_time_setting, gen_cases.small_template_setting)
    for setting in settings:
        ratio = model.sidelobe_ratio(setting().config().template)
        assert 0.14 < ratio < 0.22, (setting.__name__, ratio)


def test_a_template_with_a_large_sidelobe_defeats_the_floor():
    # two spikes three taps apart: a sidelobe of half the main lobe at offset -3
    template = ((16384, 0), (0, 0), (0, 0), (16384, 0), (0, 0), (0, 0), (0, 0), (0, 0))
    assert model.sidelobe_ratio(template) == 0.5
    config = replace(low_threshold(), template=template)
    cir = [(0, 0)] * model.TAPS
    for offset, (i, q) in enumerate(template):
        cir[model.SLOT_TAPS + offset] = (i // 2, q // 2)
    result = model.process_round(cir, config, 0, model.RELEASE_1_1)
    assert 125 in result.slots[0].peak_lags


def test_two_tags_across_the_boundary_can_form_a_zone_peak():
    layout = {1: [R(0, 0.5, 0), R(2, 1.0, 180)]}
    config = low_threshold()
    assert quiet_round(layout, config, model.RELEASE_1_1).slots[0].peak_lags == [127]
    alone = {1: [R(2, 1.0, 180)]}
    assert quiet_round(alone, config, model.RELEASE_1_1).slots[0].peak_lags == []


def test_a_first_path_in_the_zone_before_a_far_stronger_path_is_given_up():
    layout = {0: [R(122, 0.2, 0)], 1: [R(2, 1.0, 0)]}
    config = gen_cases.review_setting().config()
    assert 122 in quiet_round(layout, config, model.RELEASE_1_0).slots[0].peak_lags
    released = quiet_round(layout, config, model.RELEASE_1_1)
    assert not any(lag >= model.ZONE_FIRST for lag in released.slots[0].peak_lags)
    assert released.slots[1].peak_lags[0] == 2

