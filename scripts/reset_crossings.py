#!/usr/bin/env python3
"""Reset-domain crossings of a flat gate-level netlist, judged against a table of accepted ones."""

import argparse
import itertools
import re
import sys
import time
from pathlib import Path

SCHEMES = {
    "capture blocked while the source is in reset",
    "synchronous reset of a copy",
    "data with no reset",
    "two-flop synchronizer",
    "clock gate of registers held by the same reset",
    "result cancelled by the synchronized reset",
}

# cells with no signal pins, which the timing libraries leave out
PHYSICAL_CELLS = re.compile(r"sky130_fd_sc_hd__(fill|tapvpwrvgnd)_\d+$")


class CheckError(Exception):
    pass


# Liberty

def compile_function(text, where):
    """A Liberty Boolean function as a Python expression over a dict of 0/1 pin values."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'&*|+^()]|\S", text)
    position = 0
    names = []

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("|", "+"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and():
        terms = [parse_not()]
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")", "'")):
            if peek() in ("&", "*"):
                take()
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_not():
        if peek() == "!":
            take()
            return f"(1 ^ {parse_not()})"
        term = parse_atom()
        while peek() == "'":
            take()
            term = f"(1 ^ {term})"
        return term

    def parse_atom():
        token = take() if peek() is not None else None
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise CheckError(f"{where}: unbalanced function {text!r}")
            return inner
        if token in ("0", "1"):
            return token
        if token and re.match(r"[A-Za-z_]", token):
            if token not in names:
                names.append(token)
            return f"v[{token!r}]"
        raise CheckError(f"{where}: can't parse function {text!r}")

    try:
        expression = parse_or()
    except IndexError:
        raise CheckError(f"{where}: can't parse function {text!r}") from None
    if position != len(tokens):
        raise CheckError(f"{where}: can't parse function {text!r}")
    return names, eval(f"lambda v: {expression}")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.kind = "comb"
        self.clock_pins = set()
        self.async_pins = set()
        self.data_pins = set()
        self.next_state = None
        self.async_functions = []
        self.relevance_cache = {}

    def relevant(self, function, known):
        """Input pins that can change the function's value while the known pins hold their values, and
        the function's constant value when there are none."""
        key = (id(function), tuple(sorted(known.items())))
        if key in self.relevance_cache:
            return self.relevance_cache[key]
        names, evaluate = function
        free = [name for name in names if name not in known]
        values = dict(known)
        relevant = set()
        constant = None
        results = {}
        for assignment in itertools.product((0, 1), repeat=len(free)):
            values.update(zip(free, assignment))
            results[assignment] = evaluate(values) & 1
        for index, name in enumerate(free):
            for assignment, value in results.items():
                if assignment[index] == 0:
                    flipped = assignment[:index] + (1,) + assignment[index + 1:]
                    if results[flipped] != value:
                        relevant.add(name)
                        break
        if not relevant:
            constant = next(iter(results.values()))
        self.relevance_cache[key] = (relevant, constant)
        return relevant, constant


def expand_bus(name, bus_range):
    high, low = bus_range
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def read_liberty(path, cells):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: Liberty file is missing")
    opener = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*?)\"?\s*(?:,[^)]*)?\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?(.*?)\"?\s*;")
    types = {}
    stack = []
    for line_number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        match = opener.match(line)
        if match:
            stack.append((match.group(1), match.group(2).strip(), {}))
            continue
        match = attribute.match(line)
        if match and stack:
            stack[-1][2][match.group(1)] = match.group(2)
        for _ in range(line.count("}") - line.count("{")):
            if not stack:
                raise CheckError(f"{path}:{line_number}: unbalanced braces")
            kind, name, attributes = stack.pop()
            kinds = [group[0] for group in stack]
            if "test_cell" in kinds or kind == "test_cell":
                continue
            if kind == "type" and len(stack) == 1:
                types[name] = attributes
            elif kind == "cell" and len(stack) == 1:
                cells[name] = make_cell(path, name, attributes, types)
            elif "cell" in kinds:
                attributes["group"] = kind
                attributes["name"] = name
                stack[-1][2].setdefault("groups", []).append(attributes)
    if stack:
        raise CheckError(f"{path}: file ends inside a group")
    return cells


def make_cell(path, name, attributes, types):
    cell = Cell(name)
    where = f"{path}: {name}"

    def add_pin(pins, attributes, direction):
        if direction == "input":
            cell.inputs.extend(pins)
        elif direction == "output":
            cell.outputs.extend(pins)
            if "function" in attributes and len(pins) == 1:
                cell.functions[pins[0]] = compile_function(attributes["function"], f"{where} pin {pins[0]}")
        if attributes.get("clock") == "true":
            cell.clock_pins.update(pins)

    for group in attributes.get("groups", []):
        kind = group["group"]
        if kind == "pin":
            add_pin([group["name"]], group, group.get("direction"))
        elif kind == "bus":
            inner = [pin for pin in group.get("groups", []) if pin["group"] == "pin"]
            ranged = [re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pin["name"]) for pin in inner]
            if ranged and ranged[0]:
                pins = expand_bus(ranged[0].group(1), (int(ranged[0].group(2)), int(ranged[0].group(3))))
            elif group.get("bus_type") in types:
                bus_type = types[group["bus_type"]]
                pins = expand_bus(group["name"], (int(bus_type["bit_from"]), int(bus_type["bit_to"])))
            else:
                raise CheckError(f"{where}: bus {group['name']} has no width")
            add_pin(pins, group, group.get("direction"))
        elif kind in ("ff", "latch"):
            if cell.kind != "comb":
                raise CheckError(f"{where}: two state groups")
            cell.kind = kind
            for key in ("clear", "preset"):
                if key in group:
                    function = compile_function(group[key], where)
                    cell.async_pins.update(function[0])
                    cell.async_functions.append(function)
            for key in ("clocked_on", "enable"):
                if key in group:
                    cell.clock_pins.update(compile_function(group[key], where)[0])
            state = group.get("next_state") or group.get("data_in")
            if state is None:
                raise CheckError(f"{where}: {kind} group has no next state")
            cell.next_state = compile_function(state, where)
        elif kind == "statetable":
            if "clock_gating_integrated_cell" not in attributes:
                raise CheckError(f"{where}: a state table outside a clock gate is not taken")
            cell.kind = "icg"
        elif kind == "memory":
            cell.kind = "memory"

    if cell.kind in ("ff", "latch"):
        cell.data_pins = set(cell.next_state[0])
        loose = set(cell.inputs) - cell.data_pins - cell.clock_pins - cell.async_pins
        if loose:
            raise CheckError(f"{where}: inputs of no known role: {sorted(loose)}")
    elif cell.kind in ("icg", "memory"):
        cell.data_pins = set(cell.inputs) - cell.clock_pins
    return cell


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=#]|\S")


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise CheckError(f"{self.path}: netlist is missing")
        self.text = self.path.read_text(errors="replace")
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        self.spans = {}
        self.parse()

    def parse(self):
        text = re.sub(r"/\*.*?\*/", lambda match: " " * len(match.group(0)), self.text, flags=re.S)
        text = re.sub(r"//[^\n]*", lambda match: " " * len(match.group(0)), text)
        tokens = [(match.group(0), match.start()) for match in TOKEN.finditer(text)]
        position = 0
        modules = 0

        def error(message):
            offset = tokens[min(position, len(tokens) - 1)][1] if tokens else 0
            line = text.count("\n", 0, offset) + 1
            raise CheckError(f"{self.path}:{line}: {message}")

        def expect(value):
            nonlocal position
            if position >= len(tokens) or tokens[position][0] != value:
                error(f"expected {value!r}")
            position += 1

        def name_at():
            nonlocal position
            token = tokens[position][0]
            position += 1
            return token[1:] if token.startswith("\\") else token

        def parse_range():
            nonlocal position
            expect("[")
            high = int(tokens[position][0])
            position += 1
            expect(":")
            low = int(tokens[position][0])
            position += 1
            expect("]")
            return high, low

        def parse_expression():
            nonlocal position
            token = tokens[position][0]
            if token == "{":
                position += 1
                bits = []
                while True:
                    bits.extend(parse_expression())
                    if tokens[position][0] == ",":
                        position += 1
                        continue
                    expect("}")
                    return bits
            if "'" in token:
                position += 1
                size, _, value = token.partition("'")
                base = value[0].lower() if value[0] not in "sS" else value[1].lower()
                digits = value.lstrip("sS")[1:].replace("_", "")
                if base != "b" or not size or len(digits) != int(size) or set(digits) - set("01"):
                    error(f"constant {token} is not a plain binary constant")
                return [f"1'b{digit}" for digit in digits]
            if token in ("(", ")", ",", ";", "}"):
                return []
            name = name_at()
            if position < len(tokens) and tokens[position][0] == "[":
                position += 1
                high = int(tokens[position][0])
                position += 1
                if tokens[position][0] == ":":
                    position += 1
                    low = int(tokens[position][0])
                    position += 1
                    expect("]")
                    return expand_bus(name, (high, low))
                expect("]")
                return [f"{name}[{high}]"]
            if name in self.widths:
                return expand_bus(name, self.widths[name])
            return [name]

        while position < len(tokens):
            token = tokens[position][0]
            if token == "module":
                modules += 1
                if modules > 1:
                    error("more than one module; the check takes a flat netlist")
                position += 1
                name_at()
                while tokens[position][0] != ";":
                    position += 1
                position += 1
            elif token in ("input", "output", "inout", "wire"):
                position += 1
                bus_range = parse_range() if tokens[position][0] == "[" else None
                while True:
                    name = name_at()
                    if bus_range:
                        self.widths[name] = bus_range
                    if token != "wire":
                        for bit in (expand_bus(name, bus_range) if bus_range else [name]):
                            self.ports[bit] = token
                    if tokens[position][0] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif token == "assign":
                position += 1
                left = parse_expression()
                expect("=")
                right = parse_expression()
                expect(";")
                if len(left) != len(right):
                    error("assignment of unequal widths")
                self.assigns.extend(zip(left, right))
            elif token == "endmodule":
                position += 1
            elif re.match(r"[A-Za-z_\\]", token):
                start = tokens[position][1]
                cell = name_at()
                if tokens[position][0] == "#":
                    error(f"parameters on {cell} are not taken")
                instance = name_at()
                expect("(")
                pins = {}
                while tokens[position][0] != ")":
                    if tokens[position][0] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = name_at()
                    expect("(")
                    pins[pin] = parse_expression()
                    expect(")")
                expect(")")
                expect(";")
                if instance in self.instances:
                    error(f"instance {instance} appears twice")
                self.instances[instance] = (cell, pins)
                self.spans[instance] = (start, tokens[position - 1][1] + 1)
            else:
                error(f"unexpected {token!r}")
        if modules == 0:
            raise CheckError(f"{self.path}: no module")


# tracing

class Design:
    def __init__(self, netlist, cells, ties):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.constant = {}
        self.physical = 0
        self.bind()
        self.propagate(ties)

    def bind(self):
        for port, direction in self.netlist.ports.items():
            if direction == "input":
                self.set_driver(port, ("port", port))
        for left, right in self.netlist.assigns:
            self.set_driver(left, ("assign", right))
            self.loads.setdefault(right, []).append(("assign", left))
        for instance, (cell_name, pins) in self.netlist.instances.items():
            cell = self.cells.get(cell_name)
            if cell is None:
                if PHYSICAL_CELLS.match(cell_name) and not pins:
                    self.physical += 1
                    continue
                raise CheckError(f"{self.netlist.path}: {instance} is of unknown cell {cell_name}")
            bits = {}
            for pin, nets in pins.items():
                cell_pins = [name for name in cell.inputs + cell.outputs
                             if name == pin or name.startswith(pin + "[")]
                if not cell_pins:
                    raise CheckError(f"{self.netlist.path}: {instance} ({cell_name}) has no pin {pin}")
                if len(cell_pins) != len(nets):
                    raise CheckError(f"{self.netlist.path}: {instance} pin {pin} has {len(nets)} bits "
                                     f"for {len(cell_pins)}")
                bits.update(zip(cell_pins, nets))
            self.netlist.instances[instance] = (cell_name, bits)
            for pin, net in bits.items():
                if pin in cell.outputs:
                    self.set_driver(net, ("cell", instance, pin))
                else:
                    self.loads.setdefault(net, []).append(("cell", instance, pin))
        for bit in ("1'b0", "1'b1"):
            self.driver[bit] = ("tie", bit)

    def set_driver(self, net, driver):
        if net in self.driver:
            raise CheckError(f"{self.netlist.path}: net {net} has two drivers")
        self.driver[net] = driver

    def cell_of(self, instance):
        cell_name, pins = self.netlist.instances[instance]
        return self.cells[cell_name], pins

    def known_inputs(self, instance, names):
        _, pins = self.cell_of(instance)
        known = {}
        for name in names:
            net = pins.get(name)
            if net in self.constant:
                known[name] = self.constant[net]
        return known

    def propagate(self, ties):
        """Constants from tie cells and the pins held in the mode, carried forward through logic."""
        # We hold test_mode and scan_en at 0 (func) rather than trace both inputs of the reset
        # bypass. Tracing both would credit a flop with the raw reset as well as its synchronized
        # one and could hide a crossing into it; held at 0, the scan data pins also drop out.
        queue = []
        for port, value in ties.items():
            if self.netlist.ports.get(port) != "input":
                raise CheckError(f"{self.netlist.path}: no input port {port} to hold at {value}")
            queue.append((port, value))
        queue += [("1'b0", 0), ("1'b1", 1)]
        for instance, (cell_name, pins) in self.netlist.instances.items():
            cell = self.cells.get(cell_name)
            if cell and cell.kind == "comb":
                for pin, net in pins.items():
                    function = cell.functions.get(pin)
                    if function is not None and not function[0]:
                        queue.append((net, function[1]({}) & 1))
        while queue:
            net, value = queue.pop()
            if net in self.constant:
                continue
            self.constant[net] = value
            for load in self.loads.get(net, []):
                if load[0] == "assign":
                    queue.append((load[1], value))
                    continue
                instance = load[1]
                cell, pins = self.cell_of(instance)
                if cell.kind != "comb":
                    continue
                for output in cell.outputs:
                    function = cell.functions.get(output)
                    if function is None or output not in pins or pins[output] in self.constant:
                        continue
                    relevant, constant = cell.relevant(function, self.known_inputs(instance, function[0]))
                    if not relevant:
                        queue.append((pins[output], constant))

    def fanin(self, instance, output):
        """Input nets of a logic cell that can change the given output in this mode."""
        cell, pins = self.cell_of(instance)
        function = cell.functions.get(output)
        if function is None:
            raise CheckError(f"{self.netlist.path}: {instance} ({cell.name}) output {output} has no function")
        relevant, _ = cell.relevant(function, self.known_inputs(instance, function[0]))
        nets = []
        for name in sorted(relevant):
            if name not in pins:
                raise CheckError(f"{self.netlist.path}: {instance} ({cell.name}) input {name} is open")
            nets.append(pins[name])
        return nets

    def cone(self, net, memo, leaf):
        """Union of leaf(driver) over the logic cone behind a net, memoized per net."""
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            driver = self.driver.get(current)
            if current in self.constant:
                memo[current] = frozenset()
                continue
            if driver is None:
                raise CheckError(f"{self.netlist.path}: net {current} has no driver")
            if driver[0] == "assign":
                inputs = [driver[1]]
            elif driver[0] == "cell" and self.cell_of(driver[1])[0].kind == "comb":
                inputs = self.fanin(driver[1], driver[2])
            else:
                memo[current] = frozenset(leaf(driver))
                continue
            if expanded:
                result = set()
                for source in inputs:
                    result |= memo[source]
                memo[current] = frozenset(result)
                continue
            stack.append((current, True))
            for source in inputs:
                if source not in memo:
                    stack.append((source, False))
        return memo[net]


def base_name(instance):
    # Synthesis appends the register's kind after a dollar sign, which the layout keeps.
    return instance.split("$", 1)[0]


def group_name(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def glob_match(pattern, name):
    regex = ".*".join(re.escape(part) for part in pattern.split("*"))
    return re.fullmatch(regex, name) is not None


def analyse(design, reset_inputs, spares=None):
    netlist = design.netlist
    registers = [instance for instance, (cell_name, _) in netlist.instances.items()
                 if cell_name in design.cells and design.cells[cell_name].kind != "comb"
                 and not (spares and instance.startswith(spares))]
    if not registers:
        raise CheckError(f"{netlist.path}: no registers")

    # asynchronous reset sources
    resets = {}
    reset_memo = {}
    visiting = set()

    def reset_leaf(driver):
        if driver[0] == "port":
            if driver[1] not in reset_inputs:
                raise CheckError(f"{netlist.path}: an asynchronous reset reaches input {driver[1]}, "
                                 f"which is not a reset input")
            return {driver[1]}
        if driver[0] == "tie":
            return set()
        source = driver[1]
        cell, _ = design.cell_of(source)
        if cell.kind not in ("ff", "latch"):
            raise CheckError(f"{netlist.path}: an asynchronous reset comes from {source} ({cell.name})")
        sources = reset_sources(source)
        if not sources:
            raise CheckError(f"{netlist.path}: an asynchronous reset comes from {source}, "
                             f"which no reset input clears")
        return sources

    def reset_sources(instance):
        if instance in resets:
            return resets[instance]
        if instance in visiting:
            raise CheckError(f"{netlist.path}: asynchronous resets form a loop through {instance}")
        visiting.add(instance)
        cell, pins = design.cell_of(instance)
        sources = set()
        for pin in sorted(cell.async_pins):
            net = pins.get(pin)
            if net is None:
                raise CheckError(f"{netlist.path}: {instance} pin {pin} is open")
            if net in design.constant:
                held = {pin: design.constant[net]}
                if any(set(function[0]) <= set(held) and function[1](held) & 1
                       for function in cell.async_functions):
                    raise CheckError(f"{netlist.path}: {instance} is held in reset by a constant")
                continue
            sources |= design.cone(net, reset_memo, reset_leaf)
        visiting.discard(instance)
        resets[instance] = frozenset(sources)
        return resets[instance]

    for instance in registers:
        reset_sources(instance)

    # clocks, for the report
    clock_memo = {}

    def clock_leaf(driver):
        if driver[0] == "port":
            return {driver[1]}
        if driver[0] == "cell":
            cell, pins = design.cell_of(driver[1])
            if cell.kind == "icg":
                found = set()
                for pin in cell.clock_pins:
                    found |= design.cone(pins[pin], clock_memo, clock_leaf)
                return found
            return {base_name(driver[1])}
        return set()

    def clock_of(instance):
        cell, pins = design.cell_of(instance)
        found = set()
        for pin in cell.clock_pins:
            if pin in pins:
                found |= design.cone(pins[pin], clock_memo, clock_leaf)
        return "+".join(sorted(found)) or "none"

    # launching registers with an asynchronous reset behind each data pin
    data_memo = {}

    def data_leaf(driver):
        if driver[0] == "cell" and resets.get(driver[1]):
            return {driver[1]}
        return set()

    crossings = []
    for capture in registers:
        cell, pins = design.cell_of(capture)
        if cell.kind in ("ff", "latch"):
            data_pins, _ = cell.relevant(cell.next_state, design.known_inputs(capture, cell.next_state[0]))
        else:
            data_pins = cell.data_pins
        launches = set()
        for pin in sorted(data_pins):
            net = pins.get(pin)
            if net is None:
                raise CheckError(f"{netlist.path}: {capture} data pin {pin} is open")
            launches |= design.cone(net, data_memo, data_leaf)
        for launch in launches:
            for reset in sorted(resets[launch] - resets[capture]):
                crossings.append((reset, launch, capture))
    return registers, resets, crossings, clock_of


# table

def read_table(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: table is missing")
    entries = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "reset":
            continue
        if len(fields) != 5 or not all(field.strip() for field in fields):
            raise CheckError(f"{path}:{number}: an entry needs five tab-separated fields")
        reset, launch, capture, scheme, reason = (field.strip() for field in fields)
        if scheme not in SCHEMES:
            raise CheckError(f"{path}:{number}: unknown scheme {scheme!r}")
        entries.append({"line": number, "reset": reset, "launch": launch, "capture": capture,
                        "scheme": scheme, "reason": reason, "paths": 0})
    if not entries:
        raise CheckError(f"{path}: no entries")
    return entries


def judge(args):
    started = time.monotonic()
    cells = {}
    for library in args.liberty:
        read_liberty(library, cells)
    ties = {}
    for tie in args.hold:
        port, _, value = tie.partition("=")
        if value not in ("0", "1"):
            raise CheckError(f"--hold {tie}: expected PORT=0 or PORT=1")
        ties[port] = int(value)
    reset_inputs = set(args.reset_inputs.split(","))
    entries = read_table(args.table)
    for entry in entries:
        if entry["reset"] not in reset_inputs:
            raise CheckError(f"{args.table}:{entry['line']}: {entry['reset']} is not a reset input")

    netlist = Netlist(args.netlist)
    if not netlist.instances:
        raise CheckError(f"{args.netlist}: no instances")
    design = Design(netlist, cells, ties)
    registers, resets, crossings, clock_of = analyse(design, reset_inputs, args.spares)

    groups = {}
    untabled = {}
    for reset, launch, capture in crossings:
        launch_name, capture_name = base_name(launch), base_name(capture)
        entry = next((entry for entry in entries if entry["reset"] == reset
                      and glob_match(entry["launch"], launch_name)
                      and glob_match(entry["capture"], capture_name)), None)
        key = (reset, group_name(launch_name), group_name(capture_name))
        group = groups.setdefault(key, {"paths": 0, "entries": set(), "clocks": set(), "open": 0})
        group["paths"] += 1
        group["clocks"].add(f"{clock_of(launch)}>{clock_of(capture)}")
        if entry is None:
            group["open"] += 1
            untabled.setdefault(key, []).append((launch_name, capture_name))
        else:
            entry["paths"] += 1
            group["entries"].add(entry["line"])
    stale = [entry for entry in entries if entry["paths"] == 0]

    lines = [f"reset crossings of {args.netlist}", ""]
    asynchronous = [instance for instance in registers if resets[instance]]
    macros = sum(1 for instance in registers if design.cell_of(instance)[0].kind == "memory")
    lines.append(f"{len(netlist.instances)} instances ({design.physical} without signal pins), "
                 f"{len(registers)} registers and macros ({macros} macros), "
                 f"{len(asynchronous)} with an asynchronous reset")
    held = ", ".join(f"{port}={value}" for port, value in sorted(ties.items())) or "nothing"
    lines.append(f"held in the mode: {held}")
    by_sources = {}
    for instance in asynchronous:
        by_sources[resets[instance]] = by_sources.get(resets[instance], 0) + 1
    for sources, count in sorted(by_sources.items(), key=lambda item: sorted(item[0])):
        lines.append(f"  cleared by {' and '.join(sorted(sources))}: {count} registers")
    lines.append("")

    header = ("reset", "launch", "capture", "clocks", "paths", "table line")
    rows = [header]
    for key in sorted(groups):
        group = groups[key]
        entry_text = ",".join(str(line) for line in sorted(group["entries"]))
        if group["open"]:
            entry_text = (entry_text + "," if entry_text else "") + f"none ({group['open']})"
        rows.append((*key, " ".join(sorted(group["clocks"])), str(group["paths"]), entry_text))
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    for row in rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append("")
    lines.append(f"{len(crossings)} crossing paths in {len(groups)} groups; "
                 f"{len(entries)} table entries from {args.table}")

    for key in sorted(untabled):
        pairs = sorted(set(untabled[key]))
        lines.append(f"UNTABLED {key[0]} {key[1]} -> {key[2]}: {len(pairs)} paths, "
                     f"first {pairs[0][0]} -> {pairs[0][1]}")
    for entry in stale:
        lines.append(f"STALE entry at line {entry['line']}: {entry['reset']} {entry['launch']} -> "
                     f"{entry['capture']} matches no crossing")

    failed = bool(untabled or stale)
    lines.append(f"time {time.monotonic() - started:.1f} s")
    lines.append("reset crossings: " + ("FAIL" if failed else "PASS"))
    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(report)
    return 1 if failed else 0


def break_netlist(args):
    """Gives one synchronously reset register the kit's reset flop, with its reset pin on the net that
    clears a neighbour asynchronously."""
    netlist = Netlist(args.netlist)
    target = next((name for name in netlist.instances if base_name(name) == args.register), None)
    neighbour = next((name for name in netlist.instances if base_name(name) == args.neighbour), None)
    if target is None or neighbour is None:
        raise CheckError(f"{args.netlist}: no register {args.register if target is None else args.neighbour}")
    cell_name, pins = netlist.instances[target]
    match = re.fullmatch(r"(sky130_fd_sc_hd__)dfxtp_(\d+)", cell_name)
    if not match:
        raise CheckError(f"{target} is a {cell_name}, not a flop without reset")
    reset_net = netlist.instances[neighbour][1].get("RESET_B")
    if not reset_net or len(reset_net) != 1:
        raise CheckError(f"{neighbour} has no reset pin")

    start, end = netlist.spans[target]
    statement = netlist.text[start:end]
    escaped = ("\\" + reset_net[0] + " ") if re.search(r"[^A-Za-z0-9_]", reset_net[0]) else reset_net[0]
    statement = statement.replace(cell_name, f"{match.group(1)}dfrtp_{match.group(2)}", 1)
    statement = re.sub(r"\)\s*\)\s*;$", f"),\n    .RESET_B({escaped}));", statement)
    if ".RESET_B(" not in statement:
        raise CheckError(f"{target}: can't rewrite its instance")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(netlist.text[:start] + statement + netlist.text[end:])
    print(f"{args.register}: {cell_name} became dfrtp_{match.group(2)} with RESET_B on {reset_net[0]} "
          f"(from {args.neighbour}); wrote {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)

    check = steps.add_parser("check", help="find the crossings and judge them against the table")
    check.add_argument("--netlist", required=True)
    check.add_argument("--liberty", required=True, action="append", help="cell Liberty, once a file")
    check.add_argument("--table", required=True, help="tab-separated table of accepted crossings")
    check.add_argument("--reset-inputs", required=True, help="reset input ports, comma-separated")
    check.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in the mode")
    check.add_argument("--report", help="copy of the report")
    check.add_argument("--spares", help="name prefix of spare flops, which sit in reset with their clock tied off")

    damage = steps.add_parser("break", help="copy a netlist with one register reset asynchronously")
    damage.add_argument("--netlist", required=True)
    damage.add_argument("--out", required=True)
    damage.add_argument("--register", default="u_ingest.ev_drop")
    damage.add_argument("--neighbour", default="u_ingest.drop_event")

    args = parser.parse_args()
    try:
        return judge(args) if args.step == "check" else break_netlist(args)
    except (CheckError, OSError, IndexError, ValueError) as error:
        print(f"ERROR {error or type(error).__name__}")
        print("reset crossings: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
