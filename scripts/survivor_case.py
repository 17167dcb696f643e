#!/usr/bin/env python3
"""The round and configurations of the survivors' bench, with the model's records."""

import argparse
import random
import sys
from dataclasses import replace
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases as cases  # noqa: E402
import rre_model as model  # noqa: E402

SEED = 2311
RELEASE = model.RELEASE_1_1
R = cases.Responder
Slot = cases.ReviewSlot

# EDGE_FRAC of the rounds: A and B before rst_core_n, C after it, and the register's reset
# value once rst_cfg_n has cleared a staged LOST
EDGE_FRAC_A = 0x30
EDGE_FRAC_B = 0xD0
EDGE_FRAC_C = 0x58
EDGE_FRAC_LOST = 0xA0
EDGE_FRAC_RESET = model.STAGED_RESET[model.EDGE_FRAC]

# One to four responders a slot, and passes decided after the zone check: in slot 5 a zone lag
# beats the provisional result and restarts the next pass, in slot 7 the final result confirms it.
PLAN = [
    Slot(0, [R(40, 1.0, 0)], "One responder",
         cases.check_records([40], further=[False])),
    Slot(1, [R(30, 1.2, 0), R(80, 0.6, 120)], "Two responders",
         cases.check_records([30, 80], further=[True, False])),
    Slot(2, [R(20, 1.0, 0), R(55, 0.8, 120), R(90, 0.6, 240)], "Three responders",
         cases.check_records([20, 55, 90], further=[True, True, False])),
    Slot(3, [R(15, 1.2, 0), R(45, 1.0, 90), R(80, 0.8, 180), R(110, 0.5, 270)], "Four responders",
         cases.check_records([15, 45, 80], further=[True, True, True])),
    Slot(5, [R(60, 0.5, 0), R(124, 1.0, 90)], "Lag 60 found first, then lag 124 wins",
         cases.check_all(cases.check_records([124, 60], further=[True, False]),
                         cases.check_zone_pass(0, "restart"))),
    Slot(7, [R(60, 0.22, 0), R(20, 0.18, 60)], "Weak responders before slot 8's tag",
         cases.check_all(cases.check_records([60, 20], further=[True, False]),
                         cases.check_zone_pass(0, "floor"), cases.check_zone_pass(1, "floor"))),
    Slot(8, [R(0, 1.8, 0)], "A strong tag at lag 0",
         cases.check_records([0], further=[False])),
    Slot(15, [R(70, 0.7, 30)], "One responder in the last slot",
         cases.check_records([70], further=[False])),
]


def round_records(cir, config, round_number):
    result = model.process_round(cir, config, round_number, RELEASE)
    return [record.pack() for record in result.records]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path, help="folder for cfg.hex, stream.hex, expect.hex and meta.hex")
    arguments = parser.parse_args()

    setting = replace(cases.standard_setting(), edge_frac=EDGE_FRAC_A)
    writes = setting.writes()
    configs = [setting.config()] + [replace(setting, edge_frac=value).config()
                                    for value in (EDGE_FRAC_B, EDGE_FRAC_C, EDGE_FRAC_RESET)]
    cir = cases.review_round(random.Random(SEED), PLAN, configs[0], release=RELEASE)

    # rounds 0 and 1, then 0 and 1 again after rst_core_n
    rounds = [round_records(cir, config, number % 2) for number, config in enumerate(configs)]

    # Every record of the round after rst_core_n whose edge is not clipped must differ from the
    # same round timed with the shadow's reset value or with the value it held before the reset.
    after_reset = model.process_round(cir, configs[2], 0, RELEASE).records
    for name, other in (("reset value", configs[3]), ("value before the reset", configs[1])):
        times = model.process_round(cir, other, 0, RELEASE).records
        same = [record.slot for record, seen in zip(after_reset, times)
                if record.time == seen.time and not record.edge_clipped]
        cases.require(not same, f"EDGE_FRAC 0x{EDGE_FRAC_C:02X} gives the times of its {name} in slots {same}")

    meta = [len(writes), EDGE_FRAC_B, EDGE_FRAC_C, EDGE_FRAC_LOST] + [len(records) for records in rounds]
    header = f"// written by scripts/survivor_case.py from the model of release {RELEASE}"
    arguments.out.mkdir(parents=True, exist_ok=True)
    cases.write_hex(arguments.out / "cfg.hex", "cfg", writes, header)
    cases.write_hex(arguments.out / "stream.hex", "stream", cases.round_words(cir), header)
    cases.write_hex(arguments.out / "expect.hex", "expect", [word for records in rounds for word in records], header)
    cases.write_hex(arguments.out / "meta.hex", "meta", meta, header)
    further = sum(bool(word >> 58 & 1) for word in rounds[0])
    print(f"survivor case: {len(rounds[0])} records a round, {further} with the further flag, "
          f"{model.process_round(cir, configs[0], 0, RELEASE).passes} passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
