#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance for the layout's estimates, from the kit's RC rules."""

import argparse
import sys

# rule files number the conductors from li1 up
LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
PITCH = {"li1": 0.46, "met1": 0.34, "met2": 0.46, "met3": 0.68, "met4": 0.92, "met5": 3.4}


def read_tables(path):
    """Each layer's table over the substrate: rows of spacing, coupling, fringe, resistance."""
    tables = {}
    with open(path) as rules:
        lines = rules.read().splitlines()
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if words[:1] == ["Metal"] and words[2:] == ["OVER", "0"]:
            level = int(words[1])
            width = float(lines[index + 1].split()[-1])
            rows = []
            index += 2
            while lines[index].strip() != "END DIST":
                rows.append([float(value) for value in lines[index].split()])
                index += 1
            tables[LAYERS[level - 1]] = (width, rows)
        index += 1
    return tables


def interpolate(rows, spacing):
    rows = sorted(rows)
    if spacing <= rows[0][0]:
        return rows[0]
    for low, high in zip(rows, rows[1:]):
        if low[0] <= spacing <= high[0]:
            share = (spacing - low[0]) / (high[0] - low[0])
            return [a + share * (b - a) for a, b in zip(low, high)]
    return rows[-1]


def layer_rc(width, rows, pitch):
    """Resistance in kohm/um and capacitance in pF/um of a minimum-width wire.

    Routed wires have a neighbour on about every other track, so the coupling and fringe are
    read at one free track between wires, on both sides of the wire.
    """
    spacing = 2 * pitch - width
    _, coupling, fringe, resistance = interpolate(rows, spacing)
    return resistance, 2 * (coupling + fringe)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", required=True, metavar="NAME=RULES",
                        help="a timing corner and the rule file that it takes")
    args = parser.parse_args()

    lines = ["# from the kit's extraction rules: resistance in kohm/um, capacitance in pF/um"]
    for entry in args.corner:
        name, _, path = entry.partition("=")
        tables = read_tables(path)
        missing = [layer for layer in LAYERS if layer not in tables]
        if missing:
            sys.exit(f"layer_rc.py: {path} has no table over the substrate for {' '.join(missing)}")
        for layer in LAYERS:
            width, rows = tables[layer]
            resistance, capacitance = layer_rc(width, rows, PITCH[layer])
            if resistance <= 0 or capacitance <= 0:
                sys.exit(f"layer_rc.py: {path} gives {layer} no resistance or capacitance")
            lines.append(f"dict set layer_rc {name} {layer} {{{resistance:.4e} {capacitance:.4e}}}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
