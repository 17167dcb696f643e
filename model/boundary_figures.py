#!/usr/bin/env python3
"""Prints the table of the specification's section Slot boundary.

For a tag of amplitude 1 at lag 0, 1 or 2 of slot 1, it finds the smallest
amplitude at which a responder at lag L of slot 0 still gives a record, over
phases in steps of 30 degrees, without noise, under releases 1.1 and 1.0.
"""

import random
import sys
from dataclasses import replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases  # noqa: E402
import rre_model as model  # noqa: E402

LAGS = range(117, 128)
PHASES = range(0, 360, 30)
AMPLITUDES = [step / 100 for step in range(2, 101, 2)]


def smallest_found(config, lag, tag_lag, phase, release):
    for amplitude in AMPLITUDES:
        layout = {0: [gen_cases.Responder(lag, amplitude, phase)],
                  1: [gen_cases.Responder(tag_lag, 1.0, 0)]}
        cir = gen_cases.synthesize(layout, random.Random(1), quiet_slots=range(model.SLOTS))
        result = model.process_round(cir, config, 0, release)
        if any(abs(found - lag) <= 1 for found in result.slots[0].peak_lags):
            return amplitude
    return None


def main():
    config = replace(gen_cases.review_setting().config(), detect_thr=1000)
    for release in (model.RELEASE_1_1, model.RELEASE_1_0):
        print(f"release {release}")
        print("t  " + " ".join(f"{lag:>5}" for lag in LAGS))
        for tag_lag in (0, 1, 2):
            cells = []
            for lag in LAGS:
                found = [smallest_found(config, lag, tag_lag, phase, release) for phase in PHASES]
                cells.append("never" if None in found else f"{max(found):.2f}")
            print(f"{tag_lag}  " + " ".join(f"{cell:>5}" for cell in cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
