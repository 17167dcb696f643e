#!/usr/bin/env python3
"""Utilization of the layout's stages against the floorplan's starting utilization."""
import argparse
import re
import subprocess
import sys

PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd)_")
TAP = re.compile(r"__tapvpwrvgnd_")


def floorplan_utilization(settings):
    script = f"source {settings}; puts $fp(utilization)"
    try:
        text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
        return float(text.strip())
    except (OSError, subprocess.CalledProcessError, ValueError) as error:
        sys.exit(f"utilization.py: no fp(utilization) in {settings}: {error}")


def lef_masters(paths):
    """Area and LEF class of each macro."""
    masters = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found.group(1)
                    masters[macro] = [0.0, ""]
                    continue
                found = re.match(r"\s*CLASS\s+(\S+)", line)
                if found and macro and not masters[macro][1]:
                    masters[macro][1] = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and macro:
                    masters[macro][0] = float(found.group(1)) * float(found.group(2))
    return masters


def read_def(path):
    """Core box from the rows, and the master of every placed component."""
    units = None
    rows = []
    masters = []
    in_components = False
    with open(path) as design:
        for line in design:
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = float(found.group(1))
                    continue
            found = re.match(r"ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", line)
            if found:
                x, y, count, _, step, _ = found.groups()
                rows.append((float(x), float(y), float(x) + int(count) * float(step)))
                continue
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                found = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if found:
                    masters.append(found.group(1))
    if units is None or not rows or not masters:
        sys.exit(f"utilization.py: {path} has no units, rows or components")
    return units, rows, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="defs", nargs="+", required=True, metavar="STAGE=DEF")
    args = parser.parse_args()

    start = 100.0 * floorplan_utilization(args.settings)
    library = lef_masters(args.lef)
    print(f"floorplan start {start:.1f}%: cells (flops as scan flops) and macros over the core")
    print(f"{'stage':<10} {'cells':>7} {'cell um2':>10} {'macro um2':>10} {'taps um2':>9} {'util':>7} "
          f"{'with taps':>9} {'change':>7}")
    for entry in args.defs:
        stage, _, path = entry.partition("=")
        units, rows, masters = read_def(path)
        row_height = min(abs(b[1] - a[1]) for a, b in zip(rows, rows[1:]) if b[1] != a[1]) if len(rows) > 1 else 0
        left = min(row[0] for row in rows)
        right = max(row[2] for row in rows)
        bottom = min(row[1] for row in rows)
        top = max(row[1] for row in rows) + row_height
        core = (right - left) * (top - bottom) / units / units
        missing = sorted({master for master in masters if master not in library})
        if missing or core <= 0:
            sys.exit(f"utilization.py: {path}: core {core:.0f} um2, no LEF size for {' '.join(missing[:5])}")
        macros = [master for master in masters if library[master][1] == "BLOCK"]
        cells = [master for master in masters if library[master][1] != "BLOCK" and not PHYSICAL.search(master)]
        cell_area = sum(library[master][0] for master in cells)
        macro_area = sum(library[master][0] for master in macros)
        tap_area = sum(library[master][0] for master in masters if TAP.search(master))
        used = 100.0 * (cell_area + macro_area) / core
        with_taps = 100.0 * (cell_area + macro_area + tap_area) / core
        print(f"{stage:<10} {len(cells):>7} {cell_area:>10.0f} {macro_area:>10.0f} {tap_area:>9.0f} "
              f"{used:>6.1f}% {with_taps:>8.1f}% {used - start:>+6.1f}")


if __name__ == "__main__":
    main()
