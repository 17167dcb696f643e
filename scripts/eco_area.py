#!/usr/bin/env python3
"""Prints the box around some placed instances of a DEF, in um, widened by a margin."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--margin", type=float, default=30.0)
    parser.add_argument("names", nargs="+")
    args = parser.parse_args()
    wanted = set(args.names)
    found = {}
    units = 1000.0
    with open(args.def_path) as def_file:
        for line in def_file:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and match.group(1).replace("\\", "") in wanted:
                found[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    missing = wanted - set(found)
    if missing:
        sys.exit(f"eco_area: not placed in {args.def_path}: {' '.join(sorted(missing))}")
    xs = [x for x, _ in found.values()]
    ys = [y for _, y in found.values()]
    print(f"{min(xs) - args.margin:.1f} {min(ys) - args.margin:.1f} {max(xs) + args.margin:.1f} {max(ys) + args.margin:.1f}")


if __name__ == "__main__":
    main()
