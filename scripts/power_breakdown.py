#!/usr/bin/env python3
"""Power of a sign-off run by class and by unit.

Reads the figures of the run's report.json and its per-instance table (power/instances.tsv).
Synthesis names only registers and clock gates by their unit, so every other logic cell goes to
the unit that reads its outputs most, found from the final netlist.
"""

import argparse
import collections
import json
import re
import sys

CLASSES = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw"]

UNITS = [
    ("lanes", r"g_lane\["),
    ("peak", r"u_peak\."),
    ("timestamp", r"u_timestamp\."),
    ("store logic", r"u_store\.(?!.*u_macro$)"),
    ("SRAM macros", r"u_store\..*u_macro$"),
    ("ingest and CIR FIFO", r"u_ingest\."),
    ("tap fetch", r"u_tap_fetch\."),
    ("sequencer and record FIFO", r"u_sequencer\."),
    ("registers", r"u_regs\."),
    ("pass-through", r"u_slice_(in|out)\."),
    ("reset synchronizers", r"u_\w+_reset_(sync|copy)\."),
    ("clock tree", r"(clkbuf_|clk_\w+_(trunk|delay)_)"),
    ("physical cells", r"(FILLER_|TAP_|DECAP_|ANTENNA_|PHY_)"),
]

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def named_unit(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def read_netlist(path):
    """Instances with their output nets, and the readers of each net."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    outputs = {}
    readers = collections.defaultdict(list)
    ident = r"(\\\S+\s|[A-Za-z_][\w$]*)"
    pattern = re.compile(r"^\s*(sky130_\w+)\s+" + ident + r"\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        instance = match.group(2).strip().lstrip("\\")
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", match.group(3)):
            net = net.strip().lstrip("\\")
            if not net:
                continue
            if pin in OUTPUT_PINS:
                outputs.setdefault(instance, []).append(net)
            else:
                readers[net].append(instance)
    if not outputs:
        fail(f"no cell instances read from {path}")
    return outputs, readers


def attribute(instances, netlist):
    """Unit of every instance: by name, else by the units of the cells that read its outputs."""
    outputs, readers = read_netlist(netlist)
    unit = {name: named_unit(name) for name in instances}
    open_cells = [name for name, found in unit.items() if found is None]
    for _ in range(200):
        changed = False
        for name in open_cells:
            if unit[name] is not None:
                continue
            votes = collections.Counter()
            for net in outputs.get(name, []):
                for reader in readers.get(net, []):
                    found = unit.get(reader)
                    if found == "SRAM macros":
                        found = "store logic"
                    if found:
                        votes[found] += 1
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                changed = True
        if not changed:
            break
    for name in open_cells:
        if unit[name] is None:
            unit[name] = "ports and other logic"
    return unit


def wire_by_net(path):
    """Routed length of each signal net of a DEF, in um, from its wire segments."""
    lengths = {}
    units = 1000.0
    inside = False
    net = None
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start.group(1).replace("\\", "")
                    lengths.setdefault(net, 0.0)
                m = re.search(r"(?:ROUTED|NEW)\s+\S+\s+(?:\S+\s+)?(\(.*)", line)
                if net is None or not m:
                    continue
                coords = point.findall(m.group(1))
                if len(coords) < 2:
                    continue
                (x0, y0), (x1, y1) = coords[0], coords[1]
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                lengths[net] += (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / units
    if not lengths:
        fail(f"no nets read from {path}")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="a sign-off run's folder")
    parser.add_argument("--netlist", required=True, help="the final netlist of that run's layout")
    parser.add_argument("--name", required=True, help="what the run was of")
    parser.add_argument("--def", dest="def_file", help="the run's final DEF, for signal wire by unit")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        figures = json.load(open(f"{args.run}/report.json"))["figures"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"no figures in {args.run}/report.json: {error}")
    missing = [name for name in CLASSES if name not in figures]
    if missing:
        fail(f"{args.run}/report.json lacks {', '.join(missing)}")

    rows = {}
    with open(f"{args.run}/power/instances.tsv") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected columns in instances.tsv: {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed line in instances.tsv: {line.strip()}")
            rows[fields[0]] = (fields[1], *map(float, fields[2:]))
    if not rows:
        fail("instances.tsv is empty")

    unit = attribute(rows, args.netlist)
    wire = collections.defaultdict(float)
    if args.def_file:
        outputs, _ = read_netlist(args.netlist)
        driver_unit = {}
        for name, nets in outputs.items():
            for net in nets:
                driver_unit[net] = unit.get(name) or "ports and other logic"
        for net, length in wire_by_net(args.def_file).items():
            wire[driver_unit.get(net, "ports and other logic")] += length
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in rows.items():
        entry = sums[unit[name]]
        entry[0] += 1
        entry[1] += internal * 1e3
        entry[2] += switching * 1e3
        entry[3] += leakage * 1e3
        entry[4] += total * 1e3
    table_total = sum(entry[4] for entry in sums.values())
    stated = figures["power_mw"] - (figures["macro_power_mw"] - sum(
        entry[4] for key, entry in sums.items() if key == "SRAM macros"))

    lines = [f"Power of {args.name}, workload at the typical corner", ""]
    lines.append(f"{'class':<26} {'mW':>9}")
    for name in CLASSES:
        lines.append(f"{name.replace('_power_mw', '').replace('_mw', ''):<26} {figures[name]:9.2f}")
    lines.append("")
    lines.append(f"{'unit':<26} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9} {'share':>6}"
                 + (f" {'wire mm':>8}" if wire else ""))
    for name, entry in sorted(sums.items(), key=lambda item: -item[1][4]):
        lines.append(f"{name:<26} {entry[0]:7d} {entry[1]:9.2f} {entry[2]:9.2f} {entry[3]:8.3f} {entry[4]:9.2f} "
                     f"{100.0 * entry[4] / table_total:5.1f}%" + (f" {wire[name] / 1000.0:8.1f}" if wire else ""))
    lines.append(f"{'instances together':<26} {len(rows):7d} {'':9} {'':9} {'':8} {table_total:9.2f}")
    lines.append("")
    lines.append(f"The run's total adds {figures['macro_power_mw'] - sums['SRAM macros'][4]:.2f} mW that the "
                 "configuration states for the SRAMs, beyond their Liberty.")
    lines.append("Logic cells that synthesis left unnamed count with the unit that reads their outputs most.")
    if wire:
        lines.append(f"Routed wire of the nets that each unit drives, {sum(wire.values()) / 1000.0:.1f} mm in all, "
                     "clock nets included.")
    if abs(stated - table_total) > 0.01 * figures["power_mw"]:
        lines.append(f"FAIL the instances add up to {table_total:.2f} mW, the run states {stated:.2f} mW")
        print("\n".join(lines))
        sys.exit(1)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
