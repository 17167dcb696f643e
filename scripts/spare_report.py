#!/usr/bin/env python3
"""Spare cells of a layout: counts by kind and cluster, their share of the cell area and their reach."""
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

import numpy

PREFIX = "sky130_fd_sc_hd__"
PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd)_")
DIODE = re.compile(r"__diode_")
SPARE = re.compile(r"spare_(c\d{3})_(\d+)$")
MACRO_CLASSES = {"BLOCK", "PAD", "RING", "COVER"}
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*);$", re.S)
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)(?=\s|$)")
STATUS = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\b")
TURNED = {"E", "W", "FE", "FW"}
REACH_STEPS = (50, 100, 150, 200)
LISTED = 10


def unreadable(message):
    print(f"FAIL  {message}")
    print("spare report: FAIL (unreadable input)")
    print(f"spare_report: {message}", file=sys.stderr)
    sys.exit(2)


def kind_name(master):
    return master[len(PREFIX):] if master.startswith(PREFIX) else master


def listing(names):
    shown = ", ".join(names[:LISTED])
    return shown + (f" and {len(names) - LISTED} more" if len(names) > LISTED else "")


def read_mix(path):
    mix = {}
    try:
        with open(path) as table:
            for number, line in enumerate(table, 1):
                if not line.strip() or line.lstrip().startswith("#"):
                    continue
                fields = [field.strip() for field in line.rstrip("\n").split("\t")]
                if len(fields) != 3 or not fields[1].isdigit() or int(fields[1]) < 1 or fields[0] in mix:
                    unreadable(f"{path}:{number}: not a cell, count and role: {line.strip()}")
                mix[fields[0]] = (int(fields[1]), fields[2])
    except OSError as error:
        unreadable(f"can't read {path}: {error.strerror}")
    roles = Counter(role for _, role in mix.values())
    if roles["tie"] != 1 or len(mix) < 2:
        unreadable(f"{path}: needs one tie cell and at least one spare kind")
    return mix


def read_lef(paths):
    """Size and class of each macro."""
    masters = {}
    for path in paths:
        macro = None
        try:
            with open(path) as lef:
                for line in lef:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MACRO" and len(words) > 1:
                        macro = words[1]
                        masters[macro] = [None, ""]
                    elif macro is None:
                        continue
                    elif words[0] == "END" and words[1:2] == [macro]:
                        macro = None
                    elif words[0] == "CLASS" and len(words) > 1 and not masters[macro][1]:
                        masters[macro][1] = words[1].rstrip(";")
                    elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                        masters[macro][0] = (float(words[1]), float(words[3]))
        except OSError as error:
            unreadable(f"can't read {path}: {error.strerror}")
        except (ValueError, IndexError) as error:
            unreadable(f"{path}: bad MACRO statement for {macro}: {error}")
    return {name: entry for name, entry in masters.items() if entry[0] is not None}


class Layout:
    def __init__(self):
        self.units = None
        self.header = None
        self.read = 0
        self.unparsed = []
        self.unplaced = 0
        self.physical = Counter()
        self.cells = []
        self.spares = []


def read_def(path):
    """Units and COMPONENTS. Fill, tap and decap cells are only counted by master."""
    layout = Layout()
    try:
        design = open(path)
    except OSError as error:
        unreadable(f"can't read {path}: {error.strerror}")
    finished = False
    statement, first = "", 0
    with design:
        for number, line in enumerate(design, 1):
            if layout.header is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    words = line.split()
                    layout.units = int(words[3]) if len(words) > 3 and words[3].isdigit() else None
                elif line.startswith("COMPONENTS"):
                    words = line.split()
                    layout.header = int(words[1]) if len(words) > 1 and words[1].isdigit() else -1
                continue
            stripped = line.strip()
            if not statement:
                if stripped.startswith("END COMPONENTS"):
                    finished = True
                    break
                if not stripped or stripped.startswith("#"):
                    continue
                statement, first = stripped, number
            else:
                statement += " " + stripped
            if not statement.endswith(";"):
                continue
            add_component(layout, statement, first)
            statement = ""
    if layout.header is None:
        unreadable(f"{path} has no COMPONENTS section")
    if not finished:
        unreadable(f"{path} ends before END COMPONENTS")
    if not layout.units:
        unreadable(f"{path} has no UNITS DISTANCE MICRONS before COMPONENTS")
    return layout


def add_component(layout, statement, number):
    found = COMPONENT.match(statement)
    if not found:
        layout.unparsed.append(number)
        return
    name, master, options = found.groups()
    placement = PLACEMENT.search(options)
    if placement:
        entry = (name, master, int(placement.group(1)), int(placement.group(2)), placement.group(3))
    else:
        status = STATUS.search(options)
        if status and status.group(1) != "UNPLACED":
            layout.unparsed.append(number)
            return
        entry = (name, master, None, None, None)
    layout.read += 1
    if name.startswith("spare_"):
        layout.spares.append(entry)
    elif entry[2] is None:
        layout.unplaced += 1
    elif PHYSICAL.search(master):
        layout.physical[master] += 1
    else:
        layout.cells.append(entry)


def centres(entries, library, units):
    """Cell centres in um; the origin is the lower left corner after the turn."""
    x = numpy.array([entry[2] for entry in entries], dtype=float) / units
    y = numpy.array([entry[3] for entry in entries], dtype=float) / units
    width = numpy.array([library[entry[1]][0][0] for entry in entries], dtype=float)
    height = numpy.array([library[entry[1]][0][1] for entry in entries], dtype=float)
    turned = numpy.array([entry[4] in TURNED for entry in entries], dtype=bool)
    width, height = numpy.where(turned, height, width), numpy.where(turned, width, height)
    return x + width / 2, y + height / 2


def cluster_reach(cell_x, cell_y, clusters):
    """Reach of the nearest cluster to each cell, and that cluster's index.

    clusters holds per cluster the spare centres sorted by kind and the first column of each kind."""
    best = numpy.full(cell_x.size, numpy.inf)
    nearest = numpy.full(cell_x.size, -1)
    for index, (spare_x, spare_y, starts) in enumerate(clusters):
        distance = numpy.abs(cell_x[:, None] - spare_x[None, :]) + numpy.abs(cell_y[:, None] - spare_y[None, :])
        reach = numpy.minimum.reduceat(distance, starts, axis=1).max(axis=1)
        closer = reach < best
        best[closer] = reach[closer]
        nearest[closer] = index
    return best, nearest


def write_map(path, def_path, spares, units):
    places = max(0, math.ceil(math.log10(units)))
    try:
        with open(path, "w") as table:
            table.write(f"# generated by scripts/spare_report.py from {def_path}\n")
            table.write("instance,kind,x_um,y_um\n")
            for name, master, x, y, _ in sorted(spares):
                where = "," if x is None else f"{x / units:.{places}f},{y / units:.{places}f}"
                table.write(f"{name},{kind_name(master)},{where}\n")
    except OSError as error:
        unreadable(f"can't write {path}: {error.strerror}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clusters", required=True, help="cluster mix: cell, count and role a line")
    parser.add_argument("--min-share", type=float, default=2.0, help="percent of the standard-cell area")
    parser.add_argument("--max-share", type=float, default=4.0, help="percent of the standard-cell area")
    parser.add_argument("--max-distance", type=float, default=150.0, help="um, Manhattan")
    parser.add_argument("--map", help="CSV of the spare instances")
    args = parser.parse_args()

    mix = read_mix(args.clusters)
    library = read_lef(args.lef)
    layout = read_def(args.def_path)
    units = layout.units
    if args.map:
        write_map(args.map, args.def_path, layout.spares, units)

    failures = []

    def check(passed, text):
        print(("PASS  " if passed else "FAIL  ") + text)
        if not passed:
            failures.append(text)

    tie = next(master for master, (_, role) in mix.items() if role == "tie")
    kinds = [master for master, (_, role) in mix.items() if role != "tie"]
    print(f"spare report of {args.def_path}")
    print(f"cluster mix {args.clusters}: {len(kinds)} spare kinds and the tie cell {kind_name(tie)}, "
          f"{sum(count for count, _ in mix.values())} cells a cluster")
    print()

    # masters and their classes
    sized = {master: size[0] * size[1] for master, (size, _) in library.items()}
    macros = {master for master, (_, kind) in library.items() if kind in MACRO_CLASSES}
    placed_masters = {entry[1] for entry in layout.cells + layout.spares if entry[2] is not None} | set(layout.physical)
    unsized = sorted(placed_masters - set(sized))

    # spares by kind, role and cluster
    placed_spares = [entry for entry in layout.spares if entry[2] is not None]
    unplaced_spares = sorted(entry[0] for entry in layout.spares if entry[2] is None)
    misnamed = sorted(entry[0] for entry in layout.spares if not SPARE.match(entry[0]))
    by_kind = Counter(entry[1] for entry in layout.spares)
    by_role = Counter(mix.get(master, (0, "outside the mix"))[1] for master in by_kind.elements())
    members = defaultdict(Counter)
    for name, master, x, _, _ in layout.spares:
        named = SPARE.match(name)
        if named:
            members["spare_" + named.group(1)][master] += 0 if x is None else 1
    clusters = sorted(members)
    missing = {}
    for cluster in clusters:
        short = [f"{kind_name(master)} {members[cluster][master]} of {count}" for master, (count, _) in mix.items()
                 if members[cluster][master] < count]
        if short:
            missing[cluster] = short
    complete = [cluster for cluster in clusters if cluster not in missing]

    print(f"spares by kind: {len(layout.spares)} instances, {len(placed_spares)} placed")
    print(f"  {'kind':<22} {'role':<16} {'a cluster':>9} {'instances':>9} {'expected':>9}")
    for master in list(mix) + sorted(set(by_kind) - set(mix)):
        count, role = mix.get(master, (0, "outside the mix"))
        print(f"  {kind_name(master):<22} {role:<16} {count:>9} {by_kind[master]:>9} {count * len(clusters):>9}")
    print("spares by role: " + ", ".join(f"{role} {count}" for role, count in sorted(by_role.items())))
    print(f"clusters: {len(clusters)}, complete {len(complete)}, incomplete {len(missing)}")
    for cluster, short in missing.items():
        print(f"  incomplete {cluster}: {', '.join(short)}")
    numbers = sorted(int(cluster[7:]) for cluster in clusters)
    gaps = sorted(set(range(numbers[0], numbers[-1] + 1)) - set(numbers)) if numbers else []
    if gaps:
        print("  no cluster numbered " + listing([f"c{number:03d}" for number in gaps]))
    print()

    # area
    cells = [entry for entry in layout.cells if entry[1] not in macros]
    logic = [entry for entry in cells if entry[1] in sized and not DIODE.search(entry[1])]
    diodes = sum(1 for entry in cells if DIODE.search(entry[1]))
    spare_area = sum(sized.get(entry[1], 0.0) for entry in placed_spares)
    standard_area = sum(sized.get(entry[1], 0.0) for entry in cells) + spare_area
    physical_area = sum(sized.get(master, 0.0) * count for master, count in layout.physical.items())
    share = 100.0 * spare_area / standard_area if standard_area else 0.0
    all_share = 100.0 * spare_area / (standard_area + physical_area) if standard_area else 0.0
    print(f"area: spare cells {spare_area:.1f} um2 (placed spare_* instances, tie cells included)")
    print(f"  standard cells {standard_area:.1f} um2: the {len(cells) + len(placed_spares)} placed standard cells "
          f"other than fill_*, tapvpwrvgnd_* and decap_* ({len(logic)} logic, {diodes} diode, "
          f"{len(placed_spares)} spare); macros not counted")
    print(f"  spare share {share:.2f} % of the standard cells")
    print(f"  for information: {all_share:.2f} % of all {len(cells) + len(placed_spares) + sum(layout.physical.values())} "
          f"placed standard cells with fill, decap and tap, {standard_area + physical_area:.1f} um2")
    if layout.unplaced:
        print(f"  not counted: {layout.unplaced} unplaced components other than spares")
    print()

    # reach of the complete clusters over the logic
    print(f"reach: Manhattan from each placed logic cell's centre (standard cells other than fill, decap, tap, "
          f"diode and spare; {len(logic)} cells) to the nearest complete cluster, whose reach is the farthest "
          f"spare kind's nearest spare centre (tie cell not counted)")
    worst = None
    reach_clusters, reach_names = [], []
    if logic and complete:
        sized_spares = [entry for entry in placed_spares if entry[1] in sized]
        spare_x, spare_y = centres(sized_spares, library, units) if sized_spares else (numpy.empty(0), numpy.empty(0))
        kind_index = {master: index for index, master in enumerate(kinds)}
        grouped = defaultdict(list)
        for position, entry in enumerate(sized_spares):
            named = SPARE.match(entry[0])
            if named and entry[1] in kind_index:
                grouped["spare_" + named.group(1)].append(position)
        for cluster in complete:
            columns = sorted(grouped[cluster], key=lambda position: kind_index[sized_spares[position][1]])
            column_kinds = [kind_index[sized_spares[position][1]] for position in columns]
            if len(set(column_kinds)) == len(kinds):
                starts = numpy.searchsorted(column_kinds, numpy.arange(len(kinds)))
                reach_clusters.append((spare_x[columns], spare_y[columns], starts))
                reach_names.append(cluster)
    if reach_clusters:
        cell_x, cell_y = centres(logic, library, units)
        reach, nearest = cluster_reach(cell_x, cell_y, reach_clusters)
        worst = int(numpy.argmax(reach))
        spare_x_worst, spare_y_worst, starts = reach_clusters[nearest[worst]]
        distance = numpy.abs(spare_x_worst - cell_x[worst]) + numpy.abs(spare_y_worst - cell_y[worst])
        farthest = int(numpy.argmax(numpy.minimum.reduceat(distance, starts)))
        name, master = logic[worst][:2]
        print(f"  worst {name} ({kind_name(master)}) at ({cell_x[worst]:.2f}, {cell_y[worst]:.2f}) um: "
              f"{reach[worst]:.1f} um to {reach_names[nearest[worst]]}, farthest kind {kind_name(kinds[farthest])}")
        for step in REACH_STEPS:
            within = int(numpy.count_nonzero(reach <= step))
            print(f"  within {step:>3} um: {within:>7} cells ({100.0 * within / reach.size:.1f} %)")
        beyond = int(numpy.count_nonzero(reach > REACH_STEPS[-1]))
        print(f"  beyond {REACH_STEPS[-1]:>3} um: {beyond:>7} cells ({100.0 * beyond / reach.size:.1f} %)")
    print()

    # checks
    check(layout.header == layout.read + len(layout.unparsed) and not layout.unparsed,
          f"{layout.read} components parsed, {len(layout.unparsed)} component lines unparsed"
          + (f" (first at line {layout.unparsed[0]})" if layout.unparsed else "")
          + f", COMPONENTS header {layout.header}")
    check(not unsized, "every placed master has a LEF size"
          + (f": none for {listing(unsized)}" if unsized else ""))
    check(not misnamed, "every spare named spare_cNNN_INDEX" + (f": not {listing(misnamed)}" if misnamed else ""))
    if not clusters:
        check(False, "no spare cluster")
    elif missing:
        check(False, f"{len(missing)} of {len(clusters)} clusters incomplete: {listing(list(missing))}")
    else:
        check(True, f"all {len(clusters)} clusters complete")
    if unplaced_spares:
        check(False, f"{len(unplaced_spares)} spare{'s' if len(unplaced_spares) > 1 else ''} not placed (UNPLACED): "
              + listing(unplaced_spares))
    else:
        check(True, f"all {len(layout.spares)} spares placed")
    if share < args.min_share:
        check(False, f"spare share {share:.2f} % below {args.min_share:g} %")
    elif share > args.max_share:
        check(False, f"spare share {share:.2f} % above {args.max_share:g} %")
    else:
        check(True, f"spare share {share:.2f} % within {args.min_share:g} to {args.max_share:g} %")
    if not logic:
        check(False, "no placed logic cell to reach")
    elif worst is None:
        check(False, "no complete cluster to reach the logic")
    elif reach[worst] > args.max_distance:
        check(False, f"worst reach {reach[worst]:.1f} um over {args.max_distance:g} um: {logic[worst][0]} "
              f"to {reach_names[nearest[worst]]}")
    else:
        check(True, f"worst reach {reach[worst]:.1f} um within {args.max_distance:g} um")
    print(f"spare report: {'FAIL (' + str(len(failures)) + ')' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
