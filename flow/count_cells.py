#!/usr/bin/env python3
"""Cells and area of a gate netlist by top-level unit."""
import argparse
import re
import sys
from collections import defaultdict

MODULE = re.compile(r"^\s*module\s+(\S+?)\s*[(;]", re.M)
INSTANCE = re.compile(r"^\s*(\\?[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def read_areas(libraries):
    areas = {}
    for path in libraries:
        cell = None
        with open(path) as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def read_modules(path):
    text = open(path).read()
    modules = {}
    starts = [(m.start(), m.group(1)) for m in MODULE.finditer(text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        cells = []
        for found in INSTANCE.finditer(body):
            kind, label = found.group(1), found.group(2)
            if kind in KEYWORDS or kind.startswith("."):
                continue
            cells.append((kind.lstrip("\\"), label.lstrip("\\")))
        modules[name.lstrip("\\")] = cells
    return modules


def leaves(modules, name, cache):
    if name in cache:
        return cache[name]
    counts = defaultdict(int)
    for kind, _ in modules[name]:
        if kind in modules:
            for leaf, number in leaves(modules, kind, cache).items():
                counts[leaf] += number
        else:
            counts[kind] += 1
    cache[name] = counts
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("libraries", nargs="+")
    parser.add_argument("--top", default="beas_rre")
    args = parser.parse_args()

    areas = read_areas(args.libraries)
    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"count_cells: no module {args.top} in {args.netlist}")

    # a cell belongs to the unit that its path begins with, in kept modules or dotted flat names
    units = defaultdict(lambda: defaultdict(int))
    cache = {}
    for kind, label in modules[args.top]:
        unit = label.split(".")[0] if "." in label else "(top)"
        unit = re.sub(r"\[\d+\]$", "", unit)
        if kind in modules:
            unit = re.sub(r"\[\d+\]$", "", label.split(".")[0])
            for leaf, number in leaves(modules, kind, cache).items():
                units[unit][leaf] += number
        else:
            units[unit][kind] += 1

    missing = {kind for counts in units.values() for kind in counts if kind not in areas}
    if missing:
        sys.exit(f"count_cells: no area for {sorted(missing)}")

    print(f"{'unit':<16}{'cells':>8}{'flops':>8}{'macros':>8}{'cell area um2':>16}")
    total = defaultdict(float)
    for unit in sorted(units, key=lambda name: (name == "(top)", name)):
        counts = units[unit]
        macros = sum(n for kind, n in counts.items() if "sram" in kind)
        cells = sum(counts.values()) - macros
        flops = sum(n for kind, n in counts.items() if re.search(r"__s?(dfx|dfr|dfs|dfb|edf|sedf|sdf)", kind))
        area = sum(areas[kind] * n for kind, n in counts.items() if "sram" not in kind)
        for key, value in (("cells", cells), ("flops", flops), ("macros", macros), ("area", area)):
            total[key] += value
        print(f"{unit:<16}{cells:>8}{flops:>8}{macros:>8}{area:>16.0f}")
    print(f"{'total':<16}{int(total['cells']):>8}{int(total['flops']):>8}{int(total['macros']):>8}{total['area']:>16.0f}")


if __name__ == "__main__":
    main()
