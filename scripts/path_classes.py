#!/usr/bin/env python3
"""Setup endpoints of a timing report by unit and path class, failing and near, with where the worst paths' delay goes."""

import argparse
import re
import sys
from collections import Counter, defaultdict

CLASSES = ["lane products", "SRAM read to lanes", "peak", "clk_core to clk_cfg", "ports", "other"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "SUM", "COUT", "dout0", "dout1"}


def unit_of(name):
    name = re.sub(r"^g_lane\[\d+\]\.", "", name)
    if "/" not in name and "." not in name:
        return "ports"
    return name.split(".")[0].split("/")[0]


def parse(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"Startpoint: (\S+)\s*\n?\s*\(([^)]*)\)", block)
        end = re.search(r"Endpoint: (\S+)\s*\n?\s*\(([^)]*)\)", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", block)
        if not (start and end and slack):
            raise ValueError("unparsed path: " + block[:200])
        launch, _, capture = block.partition("data arrival time")
        clocks = re.findall(r"clock (\S+) \((?:rise|fall) edge\)", block)
        latency = [float(v) for v in re.findall(r"(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock network delay", block)]
        cell = wire = 0.0
        levels = 0
        seen_clock_pin = False
        for delay, pin in re.findall(r"^\s*(?:\d+\s+)?(-?\d+\.\d+)\s+-?\d+\.\d+ [\^v] (\S+) \(", launch, re.M):
            if not seen_clock_pin:
                # the launching register's clock pin, or an input port
                seen_clock_pin = True
                if "/" not in pin:
                    continue
                if pin.split("/")[-1] in ("CLK", "clk0", "clk1", "GATE", "CLK_N"):
                    continue
            if pin.split("/")[-1] in OUTPUT_PINS or "/" not in pin:
                cell += float(delay)
                levels += 1
            else:
                wire += float(delay)
        external = re.search(r"(-?\d+\.\d+)\s+-?\d+\.\d+\s+input external delay", launch)
        output_delay = re.search(r"(-?\d+\.\d+)\s+-?\d+\.\d+\s+output external delay", capture)
        setup = re.search(r"(-?\d+\.\d+)\s+-?\d+\.\d+\s+library setup time", capture)
        yield {
            "start": start.group(1), "start_kind": start.group(2),
            "end": end.group(1), "end_kind": end.group(2),
            "slack": float(slack.group(1)),
            "launch_clock": clocks[0] if clocks else "", "capture_clock": clocks[-1] if clocks else "",
            "launch_latency": latency[0] if latency else 0.0,
            "capture_latency": latency[-1] if len(latency) > 1 else 0.0,
            "cell": cell, "wire": wire, "levels": levels,
            "external": float(external.group(1)) if external else 0.0,
            "output_delay": -float(output_delay.group(1)) if output_delay else 0.0,
            "setup": -float(setup.group(1)) if setup else 0.0,
        }


def path_class(path):
    if "port" in path["start_kind"] or "port" in path["end_kind"]:
        return "ports"
    if {path["launch_clock"], path["capture_clock"]} == {"clk_core", "clk_cfg"}:
        return "clk_core to clk_cfg"
    end_unit = unit_of(path["end"])
    if "u_macro" in path["start"] or (unit_of(path["start"]) == "u_store" and end_unit in ("u_lane", "u_tap_fetch")):
        return "SRAM read to lanes"
    if end_unit == "u_lane":
        return "lane products"
    if end_unit == "u_peak":
        return "peak"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--more", action="append", default=[], help="reports of single classes, merged by endpoint")
    parser.add_argument("--worst", type=int, default=3)
    args = parser.parse_args()
    try:
        found = list(parse(open(args.report).read()))
        known = {(p["start"], p["end"]) for p in found}
        extra = [p for name in args.more for p in parse(open(name).read())]
    except (OSError, ValueError) as error:
        sys.exit(f"path_classes: {error}")
    if not found:
        sys.exit(f"path_classes: no path in {args.report}")
    failing = [p for p in found if p["slack"] < 0]

    by_class = defaultdict(list)
    for path in found + [p for p in extra if (p["start"], p["end"]) not in known]:
        by_class[path_class(path)].append(path)

    print(f"failing endpoints: {len(failing)}, total negative slack {sum(p['slack'] for p in failing):.3f} ns; "
          f"endpoints in the report: {len(found)}, worst slack {min(p['slack'] for p in found):+.3f} ns")
    print()
    print("by unit of the endpoint      failing   worst      tns   in report")
    for unit, count in Counter(unit_of(p["end"]) for p in found).most_common():
        slacks = [p["slack"] for p in found if unit_of(p["end"]) == unit]
        negative = [s for s in slacks if s < 0]
        print(f"  {unit:<24} {len(negative):>7}  {min(slacks):+.3f}  {sum(negative):8.3f}  {count:>9}")
    print()
    print("by path class                failing   worst      tns   in report")
    for name in CLASSES:
        slacks = [p["slack"] for p in by_class.get(name, []) if (p["start"], p["end"]) in known]
        negative = [s for s in slacks if s < 0]
        every = [p["slack"] for p in by_class.get(name, [])]
        worst = f"{min(every):+.3f}" if every else "     -"
        print(f"  {name:<24} {len(negative):>7}  {worst}  {sum(negative):8.3f}  {len(slacks):>9}")
    for name in CLASSES:
        paths = sorted(by_class.get(name, []), key=lambda p: p["slack"])[:args.worst]
        if not paths:
            continue
        print()
        print(f"{name}: worst {len(paths)}")
        print("  slack    launch clk  cell  (levels)  wire   capture clk  setup  start -> end")
        for p in paths:
            print(f"  {p['slack']:+.3f}  {p['launch_latency'] + p['external']:6.3f}  {p['cell']:6.3f} ({p['levels']:>2})  "
                  f"{p['wire']:5.3f}  {p['capture_latency']:6.3f}  {p['setup'] + p['output_delay']:5.3f}  "
                  f"{p['start']} -> {p['end']}")


if __name__ == "__main__":
    main()
