#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan of beas_rre."""
import argparse
import re
import tomllib
import subprocess
import sys

SETTINGS_DUMP = r"""
foreach path [lrange $argv 1 end] {
    source $path
}
foreach array {fp pins route kit} {
    foreach key [lsort [array names $array]] {
        puts "$array\t$key\t[string map {"\n" " "} [set ${array}($key)]]"
    }
}
"""

FLIPPED = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, what):
        print(("ok    " if condition else "FAIL  ") + what)
        if not condition:
            self.failures += 1


def read_settings(paths):
    try:
        text = subprocess.run(["tclsh", "-", *paths], input=SETTINGS_DUMP, capture_output=True,
                              text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"check_floorplan: can't read {' '.join(paths)}: {error}")
    settings = {}
    for line in text.splitlines():
        array, key, value = line.split("\t", 2)
        settings[(array, key)] = value
    if not any(array == "fp" for array, key in settings):
        sys.exit(f"check_floorplan: {' '.join(paths)} set no floorplan values; give flow/settings.tcl first")
    return settings


def tcl_list(text):
    return subprocess.run(["tclsh"], input=f"puts [join [list {text}] \\n]", capture_output=True,
                          text=True, check=True).stdout.splitlines()


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_def(path):
    text = open(path).read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    rows = []
    for found in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y = float(found.group(2)) / units, float(found.group(3)) / units
        count = int(found.group(4))
        step = float(found.group(6)) / units
        rows.append((x, y, x + count * step))
    design["rows"] = rows
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    design["components"] = []
    for entry in components.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            design["components"].append((name.replace("\\", ""), master, status, float(x) / units, float(y) / units, orient))
        elif re.search(r"-\s+\S+\s+\S+", entry):
            design["components"].append((entry.split()[1], entry.split()[2], "UNPLACED", 0.0, 0.0, "N"))
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    design["pins"] = []
    for entry in pins.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        use = re.search(r"\+ USE (\S+)", entry)
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", entry)
        design["pins"].append({
            "name": name.group(1).replace("\\", ""),
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "x": float(place.group(1)) / units if place else None,
            "y": float(place.group(2)) / units if place else None,
        })
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    design["routed_layers"] = set(re.findall(r"(?:ROUTED|NEW) (met\d|li1)", nets.group(1))) if nets else set()
    return design, text


def turn_first_macro(text, macro_master, output):
    pattern = re.compile(r"(-\s+\S+\s+" + re.escape(macro_master) + r".*?\+\s+(?:PLACED|FIXED)\s+\(\s*\S+\s+\S+\s*\)\s+)(\S+)", re.S)
    found = pattern.search(text)
    if not found:
        sys.exit("check_floorplan: no macro to turn")
    turned = {"N": "S", "FN": "N"}.get(found.group(2), "N")
    open(output, "w").write(text[:found.start(2)] + turned + text[found.end(2):])
    print(f"wrote {output} with one macro turned from {found.group(2)} to {turned}")


def grow_die(text, output):
    found = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
    if not found:
        sys.exit("check_floorplan: no die to grow")
    x1, y1 = int(found.group(3)), int(found.group(4))
    grown = f"DIEAREA ( {found.group(1)} {found.group(2)} ) ( {x1 + x1 // 100} {y1} )"
    open(output, "w").write(text[:found.start()] + grown + text[found.end():])
    print(f"wrote {output} with the die 1% wider")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", nargs="+", required=True,
                        help="the flow's settings, then a level's own, sourced in this order")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for sizes")
    parser.add_argument("--turn-macro", metavar="OUT",
                        help="only write a copy of the DEF with the first macro turned, for the check to refuse")
    parser.add_argument("--grow-die", metavar="OUT",
                        help="only write a copy of the DEF with the die 1%% wider, for the check to refuse")
    parser.add_argument("--utilization-tolerance", type=float, default=0.05)
    parser.add_argument("--limits", required=True, help="the limits file, whose die_area_um2 goal bounds the die")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        sizes = read_lef_sizes(args.lef)
        design, text = read_def(args.def_file)
    except (OSError, AttributeError) as error:
        print(f"check_floorplan: can't read the inputs: {error}", file=sys.stderr)
        return 2

    try:
        goals = tomllib.load(open(args.limits, "rb")).get("goal", [])
        args.max_die_area = float(next(g["max"] for g in goals if g.get("figure") == "die_area_um2"))
    except (OSError, tomllib.TOMLDecodeError, StopIteration, KeyError) as error:
        print(f"check_floorplan: no die_area_um2 goal in {args.limits}: {error!r}", file=sys.stderr)
        return 2

    fp = lambda key: float(settings[("fp", key)])
    sram = settings[("kit", "sram")]
    if args.grow_die:
        grow_die(text, args.grow_die)
        return 0
    if args.turn_macro:
        turn_first_macro(text, sram, args.turn_macro)
        return 0

    check = Check()
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    core_x0 = min(row[0] for row in design["rows"])
    core_y0 = min(row[1] for row in design["rows"])
    core_x1 = max(row[2] for row in design["rows"])
    row_height = 2.72
    core_y1 = max(row[1] for row in design["rows"]) + row_height
    centre_x = (die_x0 + die_x1) / 2

    # utilization, with the macros counted
    macros = [c for c in design["components"] if c[1] == sram]
    cells = [c for c in design["components"] if c[1] != sram and "tapvpwrvgnd" not in c[1]
             and "decap" not in c[1] and "fill" not in c[1]]
    missing = {c[1] for c in cells if c[1] not in sizes}
    check.expect(not missing, f"every cell has a LEF size {sorted(missing)[:5] if missing else ''}")
    cell_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in cells if c[1] in sizes)
    macro_width, macro_height = sizes[sram]
    macro_area = len(macros) * macro_width * macro_height
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    utilization = (cell_area + macro_area) / core_area
    target = fp("utilization")
    check.expect(abs(utilization - target) <= args.utilization_tolerance,
                 f"utilization {100 * utilization:.1f}% with macros, target {100 * target:.0f}%")
    # the outline fixed at the freeze, and the locked goal on its area
    die_w, die_h = die_x1 - die_x0, die_y1 - die_y0
    check.expect(abs(die_w - fp("die_width")) < 0.005 and abs(die_h - fp("die_height")) < 0.005,
                 f"die {die_w:.2f} x {die_h:.2f} um, fixed at {fp('die_width'):.2f} x {fp('die_height'):.2f}")
    check.expect(die_w * die_h <= args.max_die_area,
                 f"die area {die_w * die_h:,.0f} um2, at most {args.max_die_area:,.0f}")
    check.expect(abs((core_x1 - core_x0) / (core_y1 - core_y0) - fp("aspect")) < 0.05,
                 f"core {core_x1 - core_x0:.0f} x {core_y1 - core_y0:.0f} um, aspect {fp('aspect')}")

    # macros: two stacks of four, west mirrored and east as drawn
    check.expect(len(macros) == 8, f"{len(macros)} SRAM macros placed, 8 expected")
    check.expect(all(c[2] in ("FIXED", "COVER") for c in macros), "every macro is fixed")
    west = sorted([c for c in macros if c[3] + macro_width / 2 < centre_x], key=lambda c: c[4])
    east = sorted([c for c in macros if c[3] + macro_width / 2 >= centre_x], key=lambda c: c[4])
    for name, stack, orientation in (("west", west, "MY"), ("east", east, "R0")):
        check.expect(len(stack) == 4, f"{name} stack holds {len(stack)} macros")
        turned = [c[0] for c in stack if FLIPPED.get(c[5], c[5]) != orientation]
        check.expect(not turned, f"{name} stack is {orientation}" + (f", not {turned}" if turned else ""))
        check.expect(len({round(c[3], 2) for c in stack}) <= 1, f"{name} stack stands in one column")
        for lower, upper in zip(stack, stack[1:]):
            channel = upper[4] - (lower[4] + macro_height)
            check.expect(abs(channel - fp("macro_channel")) <= 1.0,
                         f"{name} channel above {lower[0]} is {channel:.2f} um, about {fp('macro_channel'):.0f}")
        for c in stack:
            top = c[4] + macro_height
            off = (top - fp("sram_top_offset")) / fp("sram_top_pitch")
            check.expect(abs(off - round(off)) * fp("sram_top_pitch") < 0.01,
                         f"{c[0]} top edge {top:.2f} um is {fp('sram_top_offset')} um above a multiple of {fp('sram_top_pitch')}")
        if stack:
            below = stack[0][4] - core_y0
            above = core_y1 - (stack[-1][4] + macro_height)
            for side, gap in (("south", below), ("north", above)):
                check.expect(gap < 0.01 or gap >= 14.0, f"{name} stack leaves {gap:.1f} um of rows on its {side} side")
    if west:
        outer = west[0][3] - core_x0 - fp("corridor")
        check.expect(outer >= fp("outer_channel") - 0.5,
                     f"west outer channel {outer:.1f} um beside a {fp('corridor'):.0f} um corridor")
    if east:
        outer = core_x1 - (east[0][3] + macro_width)
        check.expect(outer >= fp("outer_channel") - 0.5, f"east outer channel {outer:.1f} um")

    # pins: each group on its edge and in its place
    ports = [p for p in design["pins"] if p["use"] not in ("POWER", "GROUND")]
    groups = tcl_list(settings[("pins", "groups")])
    claimed = set()
    centre_span = {}
    for index in range(0, len(groups), 4):
        group, edge, anchor, patterns = groups[index:index + 4]
        patterns = tcl_list(patterns)
        members = [p for p in ports if p["name"] not in claimed
                   and any(re.fullmatch(pattern.replace("*", ".*").replace("[", r"\[").replace("]", r"\]"), p["name"])
                           for pattern in patterns)]
        claimed.update(p["name"] for p in members)
        check.expect(bool(members), f"pin group {group} has ports")
        if not members:
            continue
        unplaced = [p["name"] for p in members if p["x"] is None]
        check.expect(not unplaced, f"pin group {group} is placed")
        if unplaced:
            continue
        near = {"bottom": lambda p: p["y"] - die_y0 < 2, "top": lambda p: die_y1 - p["y"] < 2,
                "left": lambda p: p["x"] - die_x0 < 2, "right": lambda p: die_x1 - p["x"] < 2}[edge]
        off_edge = [p["name"] for p in members if not near(p)]
        check.expect(not off_edge, f"pin group {group} on the {edge} edge" + (f", not {off_edge[:4]}" if off_edge else ""))
        xs = [p["x"] for p in members]
        ys = [p["y"] for p in members]
        if anchor == "centre":
            check.expect(min(xs) < centre_x < max(xs) or abs((min(xs) + max(xs)) / 2 - centre_x) < 100,
                         f"pin group {group} at the centre ({min(xs):.0f}-{max(xs):.0f} um)")
            centre_span[edge] = max(xs)
        elif anchor == "west_end":
            check.expect(max(xs) <= core_x0 + fp("corridor"),
                         f"pin group {group} within the corridor ({min(xs):.0f}-{max(xs):.0f} um)")
        elif anchor == "east_of_centre":
            check.expect(min(xs) > centre_span.get(edge, centre_x),
                         f"pin group {group} east of the centre group ({min(xs):.0f}-{max(xs):.0f} um)")
        elif anchor == "middle":
            third = (die_y1 - die_y0) / 3
            check.expect(die_y0 + third < min(ys) and max(ys) < die_y1 - third,
                         f"pin group {group} at mid-height ({min(ys):.0f}-{max(ys):.0f} um)")
    stray = [p["name"] for p in ports if p["name"] not in claimed]
    check.expect(not stray, f"every port is in a pin group" + (f", not {stray[:4]}" if stray else ""))

    # layers: signals on met1 to met4, met5 for power alone
    check.expect(settings[("route", "signal_top")] == "met4", "signal routing ends at met4")
    check.expect(settings[("route", "power_top")] == "met5", "met5 is the supply layer")
    high = [p["name"] for p in ports if set(p["layers"]) - {"met1", "met2", "met3", "met4"}]
    check.expect(not high, "signal pins on met1 to met4" + (f", not {high[:4]}" if high else ""))
    supply_pins = [p for p in design["pins"] if p["use"] in ("POWER", "GROUND")]
    check.expect(bool(supply_pins) and all(set(p["layers"]) == {"met5"} for p in supply_pins),
                 "supply pins on met5")
    check.expect("met5" not in design["routed_layers"], "no signal wire on met5")

    print(f"check_floorplan: {check.failures} failures")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
