#!/usr/bin/env python3
"""Worst paths of a sign-off timing report, with where their delay goes."""

import argparse
import re
import sys


OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "SUM", "COUT"}


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"Startpoint: (\S+)", block).group(1)
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", block)
        if slack is None:
            raise ValueError(f"no slack for the path to {end}")
        # arrival half: up to 'data arrival time'
        launch, _, capture = block.partition("data arrival time")
        rows = re.findall(r"^\s*(?:\d+\s+\S+\s+)?\S+\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) [\^v] (\S+) \((\S+)\)", launch, re.M)
        clock_at = None
        cells = []
        for delay, time, pin, cell in rows:
            if pin.endswith("/CLK") or pin.endswith("/CLK_N"):
                clock_at = float(time)
            elif clock_at is not None and pin.split("/")[-1] in OUTPUT_PINS:
                cells.append((float(delay), pin.rsplit("/", 1)[0], cell.replace("sky130_fd_sc_hd__", "")))
        arrival = float(re.search(r"(-?\d+\.\d+)\s+data arrival time", block).group(1))
        capture_rows = re.findall(r"(-?\d+\.\d+) \^ (\S+/CLK) ", capture)
        yield {"start": start, "end": end, "slack": float(slack.group(1)), "launch": clock_at,
               "arrival": arrival, "capture": float(capture_rows[-1][0]) if capture_rows else None,
               "cells": sorted(cells, reverse=True)[:3], "count": len(cells)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=3)
    args = parser.parse_args()
    try:
        found = sorted(paths(open(args.report).read()), key=lambda p: p["slack"])
    except (OSError, ValueError) as error:
        sys.exit(f"worst_paths: {error}")
    if not found:
        sys.exit(f"worst_paths: no path in {args.report}")
    for path in found[:args.count]:
        launch = "port" if path["launch"] is None else f"{path['launch']:.3f}"
        data = path["arrival"] - (path["launch"] or 0.0)
        capture = "-" if path["capture"] is None else f"{path['capture']:.3f}"
        worst = ", ".join(f"{cell} {delay:.3f}" for delay, _, cell in path["cells"])
        print(f"{path['slack']:+.3f}  {path['start']} -> {path['end']}")
        print(f"        launch clock {launch} ns, data {data:.3f} ns over {path['count']} cells "
              f"(largest: {worst}), capture clock {capture} ns")


if __name__ == "__main__":
    main()
