#!/usr/bin/env python3
"""Figures of a layout run for its record: sign-off figures, the router's final tables, clock trees,
hold buffers and the worst paths, from the files that make and sign-off left."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path


def router_tables(log):
    """Total row of each 'Final congestion report' in a global-routing log: first route, then last."""
    text = Path(log).read_text()
    rows = re.findall(r"Final congestion report:.*?\nTotal\s+\d+\s+\d+\s+\S+\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", text, re.S)
    if len(rows) != 2:
        raise ValueError(f"{log}: {len(rows)} final congestion tables, not 2")
    return [tuple(int(v) for v in row) for row in rows]


def overflow(row):
    horizontal, vertical, total = row
    return "none" if total == 0 else f"{total} edges (H {horizontal}, V {vertical})"


def tree(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 4 and fields[0].startswith("clk_") and fields[1].isdigit():
            found[fields[0]] = (int(fields[1]), int(fields[3]))
    if "clk_core" not in found:
        raise ValueError(f"{path}: no clk_core row")
    return found


def clock_report(path):
    text = Path(path).read_text()
    core = re.search(r"^clk_core slow\s+\d+\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$", text, re.M)
    pair = re.search(r"^pair clk_core and clk_cfg at slow\s+skew (\S+) ns", text, re.M)
    if not (core and pair):
        raise ValueError(f"{path}: no slow clk_core row or pair line")
    return float(core.group(2)), float(core.group(4)), float(pair.group(1)), text


def hold_buffers(path):
    text = Path(path).read_text()
    placed = re.search(r"^placed\s+(\d+)", text, re.M)
    spare = re.search(r"^spare in all\s+(\d+)\s+\S+\s+(\S+)%", text, re.M)
    if not (placed and spare):
        raise ValueError(f"{path}: no placed or spare row")
    return int(placed.group(1)), int(spare.group(1)), spare.group(2)


def worst(report, count):
    result = subprocess.run([sys.executable, str(Path(__file__).with_name("worst_paths.py")), "--count", str(count), report],
                            capture_output=True, text=True)
    if result.returncode:
        raise ValueError(result.stderr.strip() or f"worst_paths failed on {report}")
    return result.stdout.rstrip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder")
    parser.add_argument("--grt-log", required=True)
    parser.add_argument("--clock", required=True, help="the clock report on the final layout")
    parser.add_argument("--tree", required=True, help="scripts/clock_tree.tcl's report")
    parser.add_argument("--hold", required=True, help="the hold-buffer report")
    args = parser.parse_args()
    signoff = Path(args.signoff)
    try:
        report = json.loads((signoff / "report.json").read_text())
        figures = report["figures"]
        first, last = router_tables(args.grt_log)
        trees = tree(args.tree)
        insertion, skew, pair, clock_text = clock_report(args.clock)
        placed, spare, spare_pct = hold_buffers(args.hold)
        setup = worst(str(signoff / "timing/func/ss_100C_1v60/setup.rpt"), 3)
        holds = [worst(str(signoff / f"timing/{mode}/ff_n40C_1v95/hold.rpt"), 1) for mode in ("func", "shift")]
    except (OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        sys.exit(f"run_record: {error}")

    setup_slack = figures["setup_slack_ns"]
    rows = [
        ("verdict", report["verdict"]),
        ("setup at ss, func", f"{setup_slack:+.3f} ns"),
        ("TNS at ss, func", "0" if setup_slack >= 0 else "see setup.rpt"),
        ("hold, worst", f"{figures['hold_slack_ns']:+.3f} ns"),
        ("power, workload", f"{figures['power_mw']:.2f} mW"),
        ("cell area", f"{figures['cell_area_um2']:,.0f} um2"),
        ("wire length", f"{figures['wire_length_um']:,.0f} um"),
        ("clk_core buffers, levels", "%d, %d" % trees["clk_core"]),
        ("clk_core insertion at ss", f"{insertion:.3f} ns"),
        ("skew clk_core / pair at ss", f"{skew:.3f} / {pair:.3f}"),
        ("hold buffers placed, spare", f"{placed}, {spare} ({spare_pct}%)"),
        ("first, last route overflow", f"{overflow(first)}, {overflow(last)}"),
    ]
    for name, value in rows:
        print(f"{name:<30} {value}")
    print("\nsetup ss func\n" + setup)
    print("\nhold ff func\n" + holds[0])
    print("\nhold ff shift\n" + holds[1])
    print("\nclock report\n" + clock_text.rstrip())


if __name__ == "__main__":
    main()
