#!/usr/bin/env python3
"""Functional patch between two synthesized netlists: registers cut for the equivalence check, the
fan-in cones of the points that differ, written for the layout stage, and the figures of the ECO."""

import argparse
import hashlib
import json
import re
import sys

sys.setrecursionlimit(100000)
from collections import Counter, defaultdict
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1"}


class Library:
    """Pin directions and the kind of each cell of the Liberty files: logic, buffer, tie, register,
    clock gate or macro."""

    def __init__(self, paths):
        self.pins = {}
        self.kind = {}
        self.clock_pins = {}
        self.functions = {}
        for path in paths:
            self.read(Path(path).read_text())

    def read(self, text):
        starts = [(m.start(), m.group(1)) for m in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)]
        starts.append((len(text), None))
        for (start, name), (end, _) in zip(starts, starts[1:]):
            body = text[start:end]
            pins = {}
            functions = {}
            expressions = {}
            clocks = set()
            blocks = list(re.finditer(r'\n\s*(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', body))
            for block, following in zip(blocks, blocks[1:] + [None]):
                part = body[block.end():following.start() if following else len(body)]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', part)
                if not direction:
                    continue
                pin = block.group(2)
                pins[pin] = direction.group(1)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', part)
                if function and not re.search(r'\bthree_state\s*:', part):
                    functions[pin] = function.group(1).strip().strip("()").strip()
                    expressions[pin] = function.group(1)
                if re.search(r'\bclock\s*:\s*"?true"?', part):
                    clocks.add(pin)
            self.pins[name] = pins
            self.clock_pins[name] = clocks
            self.functions[name] = expressions
            inputs = [pin for pin, direction in pins.items() if direction == "input"]
            outputs = [pin for pin, direction in pins.items() if direction == "output"]
            if re.search(r"\bclock_gating_integrated_cell\b", body):
                kind = "clock_gate"
            elif re.search(r"\n\s*(ff|ff_bank|latch|latch_bank|statetable)\s*\(", body):
                kind = "register"
            elif re.search(r"\n\s*memory\s*\(", body):
                kind = "macro"
            elif outputs and all(functions.get(pin) in ("0", "1") for pin in outputs) and not inputs:
                kind = "tie"
            elif len(inputs) == 1 and len(outputs) == 1 and functions.get(outputs[0]) == inputs[0]:
                kind = "buffer"
            else:
                kind = "logic"
            self.kind[name] = kind

    def direction(self, cell, pin):
        return self.pins.get(cell, {}).get(re.sub(r"\[\d+\]$", "", pin))


class Netlist:
    """One flat gate netlist: ports, instances with each pin's net, and each net's driver."""

    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.text = Path(path).read_text()
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.raw = {}
        self.spans = {}
        self.parse()
        self.driver = {}
        self.loads = {}
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if library.direction(self.cells[name], pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def unescape(token):
        return token[1:] if token.startswith("\\") else token

    def parse(self):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", lambda m: " " * len(m.group(0)), self.text, flags=re.S)
        tokens = [(m.group(0), m.start()) for m in TOKEN.finditer(text)]
        index = 0
        while tokens[index][0] != "module":
            index += 1
        while tokens[index][0] != ";":
            index += 1
        index += 1
        self.header_end = tokens[index - 1][1]
        while index < len(tokens):
            word, start = tokens[index]
            if word == "endmodule":
                self.end = start
                break
            if word in DECLARATIONS:
                end = index
                while tokens[end][0] != ";":
                    end += 1
                body = [t for t, _ in tokens[index + 1:end]]
                if word in ("input", "output", "inout"):
                    width = None
                    if body[0] == "[":
                        width = (int(body[1]), int(body[3]))
                        body = body[5:]
                    for name in [self.unescape(t) for t in body if t != ","]:
                        if width:
                            high, low = width
                            for bit in range(min(high, low), max(high, low) + 1):
                                self.ports[f"{name}[{bit}]"] = word
                        else:
                            self.ports[name] = word
                index = end + 1
                continue
            if word == "assign":
                raise SystemExit(f"{self.path}: assign statements are not read")
            cell = word
            name = self.unescape(tokens[index + 1][0])
            pins = {}
            raw = {}
            cursor = index + 3
            while tokens[cursor][0] != ";":
                if tokens[cursor][0] == ".":
                    pin = tokens[cursor + 1][0]
                    depth = 0
                    body = []
                    cursor += 2
                    while True:
                        token = tokens[cursor][0]
                        if token == "(":
                            depth += 1
                            if depth == 1:
                                cursor += 1
                                continue
                        elif token == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        body.append(token)
                        cursor += 1
                    for bit_pin, (net, token) in self.expand(pin, body).items():
                        pins[bit_pin] = net
                        raw[bit_pin] = token
                cursor += 1
            self.cells[name] = cell
            self.pins[name] = pins
            self.raw[name] = raw
            self.spans[name] = (start, tokens[cursor][1] + 1)
            index = cursor + 1

    def expand(self, pin, body):
        """Pin to (net, text) for a scalar pin, or for each bit of a bus pin given as a concatenation."""
        if not body:
            return {pin: (None, "")}
        if body[0] == "{":
            parts = []
            current = []
            for token in body[1:-1]:
                if token == ",":
                    parts.append(current)
                    current = []
                else:
                    current.append(token)
            parts.append(current)
            width = len(parts)
            return {f"{pin}[{width - 1 - k}]": (self.net(part), " ".join(part)) for k, part in enumerate(parts)}
        return {pin: (self.net(body), " ".join(body))}

    def net(self, body):
        if len(body) == 1:
            return self.unescape(body[0])
        if len(body) == 4 and body[1] == "[" and body[3] == "]":
            return f"{self.unescape(body[0])}[{body[2]}]"
        raise SystemExit(f"{self.path}: can't read the net {' '.join(body)}")

    def kind(self, name):
        return self.library.kind.get(self.cells[name], "logic")

    def net_tokens(self):
        """The text that names each net where a pin takes it."""
        tokens = {}
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if net is not None:
                    tokens.setdefault(net, self.raw[name][pin])
        for port in self.ports:
            tokens.setdefault(port, port if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", port) else "\\" + port)
        return tokens

    def registers(self):
        return {name for name in self.cells if self.kind(name) in ("register", "clock_gate")}

    def macros(self):
        return {name for name in self.cells if self.kind(name) == "macro"}

    def source(self, net):
        """The net behind any buffers, with the cell and pin that drive it (None for an input port)."""
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            name, pin = self.driver[net]
            if self.kind(name) != "buffer":
                return net, name, pin
            inputs = [n for p, n in self.pins[name].items() if self.library.direction(self.cells[name], p) == "input"]
            net = inputs[0]
        return net, None, None


def quote(items):
    return "{" + " ".join(quote(item) if isinstance(item, (list, tuple)) else "{" + str(item) + "}"
                          for item in items) + "}"


def cut_texts(golden, candidate, probes=None, shared=False):
    """Texts of both netlists in which the registers that only one of them has are cut out: their
    outputs become inputs of both, so that the rest pairs register by register. With shared, the
    registers of both are cut as well, each pin to one input of both, so that only outputs, macro
    pins and probes are compared. Probes add outputs to each netlist, by port and net."""
    library = golden.library
    added = sorted(candidate.registers() - golden.registers())
    removed = sorted(golden.registers() - candidate.registers())
    both = sorted(golden.registers() & candidate.registers()) if shared else []
    probes = probes or {}

    cuts = []
    port_of = {}
    texts = {}
    for netlist, names in ((golden, removed + both), (candidate, added + both)):
        text = netlist.text
        assigns = []
        for name in sorted(names, key=lambda n: netlist.spans[n][0], reverse=True):
            start, end = netlist.spans[name]
            text = text[:start] + text[end:]
            cell = netlist.cells[name]
            for pin, net in sorted(netlist.pins[name].items()):
                if net is None or library.direction(cell, pin) != "output":
                    continue
                if (name, pin) not in port_of:
                    port_of[(name, pin)] = f"eco_cut_{len(cuts)}"
                    cuts.append((port_of[(name, pin)], name, pin))
                assigns.append(f"  assign {netlist.raw[name][pin]} = {port_of[(name, pin)]};")
        texts[netlist.path] = (text, assigns)

    ports = [port for port, _, _ in cuts]
    results = []
    for netlist in (golden, candidate):
        text, assigns = texts[netlist.path]
        outputs = probes.get(netlist.path, [])
        tokens = netlist.net_tokens() if outputs else {}
        assigns = assigns + [f"  assign {port} = {tokens[net]} ;" for port, net in outputs]
        close = text.rindex(")", 0, netlist.header_end)
        head = text[:close]
        rest = text[netlist.header_end + 1:]
        end = rest.rindex("endmodule")
        declarations = "".join(f"\n  input {port};" for port in ports) + \
            "".join(f"\n  output {port};" for port, _ in outputs)
        text = head + "".join(f", {port}" for port in ports + [port for port, _ in outputs]) + ");" + \
            declarations + rest[:end] + "".join(line + "\n" for line in assigns) + rest[end:]
        results.append(text)
    return results, added, removed, cuts


def write_text(path, text):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text(text)


def cut(args):
    library = Library(args.liberty)
    golden = Netlist(args.golden, library)
    candidate = Netlist(args.candidate, library)
    (golden_text, candidate_text), added, removed, cuts = cut_texts(golden, candidate)
    write_text(args.out_golden, golden_text)
    write_text(args.out_candidate, candidate_text)
    print(f"registers: {len(added)} added, {len(removed)} removed, {len(cuts)} outputs cut")
    return 0


def base_cell(cell):
    return re.sub(r"_\d+$", "", cell)


def identity(netlist, net):
    """What drives a net, behind its buffers: a register, port, macro or constant, or a gate by
    its name and output pin."""
    net, name, pin = netlist.source(net)
    if name is None:
        if netlist.ports.get(net) == "input":
            return ("port", net)
        raise SystemExit(f"net {net} has no driver in {netlist.path}")
    kind = netlist.kind(name)
    if kind in ("register", "clock_gate"):
        return ("register", name, pin)
    if kind == "macro":
        return ("macro", name, pin)
    if kind == "tie":
        return ("constant", "1" if pin == "HI" else "0")
    return ("cell", name, pin)


class Released:
    """Gates of the released netlist that the released layout still holds as they were: the same
    function, with every input from the same register, port, macro, constant or such gate. A gate
    of the new netlist with the same function of the same inputs is taken from the layout."""

    def __init__(self, golden, layout):
        self.golden = golden
        self.layout = layout
        self.checked = {}
        self.gates = {}
        for name in golden.cells:
            if golden.kind(name) != "logic" or not self.valid(name):
                continue
            for pin in self.outputs(golden, name):
                self.gates.setdefault(self.key(golden, name, pin, self.inputs(name)), ("cell", name, pin))

    @staticmethod
    def outputs(netlist, name):
        cell = netlist.cells[name]
        return [pin for pin, net in sorted(netlist.pins[name].items())
                if net is not None and netlist.library.direction(cell, pin) == "output"]

    @staticmethod
    def key(netlist, name, pin, inputs):
        return (base_cell(netlist.cells[name]), pin, tuple(sorted(inputs.items())))

    def inputs(self, name):
        golden = self.golden
        cell = golden.cells[name]
        return {pin: identity(golden, net) for pin, net in golden.pins[name].items()
                if net is not None and golden.library.direction(cell, pin) == "input"}

    def valid(self, name):
        if name in self.checked:
            return self.checked[name]
        self.checked[name] = False
        golden, layout = self.golden, self.layout
        if name not in layout.cells or base_cell(layout.cells[name]) != base_cell(golden.cells[name]):
            return False
        for pin, source in self.inputs(name).items():
            net = layout.pins[name].get(pin)
            if net is None or identity(layout, net) != source:
                return False
            if source[0] == "cell" and not self.valid(source[1]):
                return False
        self.checked[name] = True
        return True


class Cones:
    """Fan-in cones of the new netlist, from pins back to registers, ports, macros and constants,
    or to gates that the released layout holds unchanged."""

    def __init__(self, netlist, released, matches=None):
        self.netlist = netlist
        self.released = released
        self.matches = matches or {}
        self.cells = {}
        self.nets = set()
        self.references = {}
        self.reused = set()
        self.matched = set()

    def reference(self, net):
        netlist = self.netlist
        source = identity(netlist, net)
        if source[0] != "cell":
            return source
        if source in self.references:
            return self.references[source]
        _, name, pin = source
        output_net = netlist.pins[name][pin]
        if output_net in self.matches:
            self.matched.add(output_net)
            self.references[source] = self.matches[output_net]
            return self.matches[output_net]
        cell = netlist.cells[name]
        inputs = {input_pin: self.reference(input_net) for input_pin, input_net in netlist.pins[name].items()
                  if input_net is not None and netlist.library.direction(cell, input_pin) == "input"}
        found = self.released.gates.get(Released.key(netlist, name, pin, inputs)) if self.released else None
        if found:
            self.reused.add(found[1])
            reference = found
        else:
            self.take(name, inputs)
            self.nets.add(f"eco1_{output_net}")
            reference = ("net", f"eco1_{output_net}")
        self.references[source] = reference
        return reference

    def take(self, name, inputs):
        if name in self.cells:
            return
        netlist = self.netlist
        pins = [(pin, ("net", f"eco1_{net}")) for pin, net in sorted(netlist.pins[name].items())
                if pin not in inputs and net is not None]
        pins += sorted(inputs.items())
        self.cells[name] = (f"eco1_{name}", netlist.cells[name], pins)


def functional_inputs(netlist, name):
    cell = netlist.cells[name]
    library = netlist.library
    return [pin for pin, net in sorted(netlist.pins[name].items())
            if net is not None and library.direction(cell, pin) == "input"
            and pin not in library.clock_pins.get(cell, set()) and pin not in ("SCD", "SCE")]


def points_of(report):
    """Points that differ, from the check's sweep of every point, and what keeps the list from
    being whole."""
    if report.get("exit_code") == 0:
        return set(), []
    listed = next((reason for reason in report.get("reasons", []) if reason.get("code") == "points-left"), None)
    if listed is None:
        return set(), [f"the check listed no points: {report.get('verdict')} ({report.get('why')})"]
    points = set()
    problems = []
    for entry in listed["objects"]:
        state, name = entry.split(" ", 1)
        if state == "differs":
            points.add(name)
        else:
            problems.append(f"{name}: {state}")
    undecided = re.search(r"(\d+) are not decided", listed.get("detail", ""))
    if undecided and int(undecided.group(1)):
        problems.append(f"{undecided.group(1)} points are not decided")
    if listed.get("objects_count") != len(listed["objects"]):
        problems.append(f"{listed.get('objects_count')} points, {len(listed['objects'])} listed")
    if report.get("diagnosis", {}).get("unmatched"):
        problems.append(f"{len(report['diagnosis']['unmatched'])} registers have no partner")
    return points, problems


def point_sinks(points, candidate, added):
    """Each point that differs, as the pins or output that it stands for."""
    macros = candidate.macros()
    sinks = []
    kinds = Counter()
    for point in sorted(points):
        if ":" in point:
            name, what = point.rsplit(":", 1)
            if name not in candidate.cells:
                raise SystemExit(f"point {point}: no instance {name} in {candidate.path}")
            if name in added:
                continue
            kind = candidate.kind(name)
            if kind == "clock_gate":
                pins = [pin for pin in functional_inputs(candidate, name) if pin == "GATE"]
            elif what == "data" and "D" in candidate.pins[name]:
                pins = ["D"]
            else:
                pins = functional_inputs(candidate, name)
            kinds[kind] += 1
            for pin in pins:
                sinks.append(("pin", name, pin))
            continue
        macro = next((m for m in macros if point.startswith(m + ".")), None)
        if macro:
            kinds["macro pin"] += 1
            sinks.append(("pin", macro, point[len(macro) + 1:]))
        elif candidate.ports.get(point) == "output":
            kinds["output"] += 1
            sinks.append(("output", point))
        else:
            raise SystemExit(f"point {point} is neither a register, a macro pin nor an output")
    return sorted(set(sinks)), kinds


def build_cones(candidate, sinks, added, released, matches=None, rebuilt=()):
    """The cones behind the sinks and the new registers' inputs, with the lines of the patch.
    Rebuilt sinks come last and take no match by function: their cones are the new netlist's
    gates, or released gates of the same structure."""
    library = candidate.library
    cones = Cones(candidate, released, matches)
    sink_lines = []
    output_lines = []
    for sink in sinks:
        if sink[0] == "pin":
            _, name, pin = sink
            sink_lines.append((name, pin, cones.reference(candidate.pins[name][pin])))
        else:
            output_lines.append((sink[1], cones.reference(sink[1])))
    cones.matches = {}
    before = len(cones.cells)
    for _, name, pin in rebuilt:
        sink_lines.append((name, pin, cones.reference(candidate.pins[name][pin])))
    cones.rebuilt_cells = len(cones.cells) - before

    register_lines = []
    for name in added:
        cell = candidate.cells[name]
        pins = []
        for pin in functional_inputs(candidate, name):
            pins.append((pin, cones.reference(candidate.pins[name][pin])))
        for pin, net in sorted(candidate.pins[name].items()):
            if net is not None and library.direction(cell, pin) == "output":
                if candidate.ports.get(net) == "output":
                    raise SystemExit(f"{name} drives the output {net}, which the patch can't take over")
                pins.append((pin, ("net", net)))
                cones.nets.add(net)
        clocks = [pin for pin in library.clock_pins.get(cell, set()) if candidate.pins[name].get(pin)]
        if len(clocks) != 1:
            raise SystemExit(f"{name}: {len(clocks)} clock pins")
        clock_net, driver, driver_pin = candidate.source(candidate.pins[name][clocks[0]])
        if driver is None:
            clock = ("port", clock_net)
        elif candidate.kind(driver) == "clock_gate":
            clock = ("gate", driver, driver_pin)
        else:
            raise SystemExit(f"{name}: clock from {candidate.cells[driver]} {driver}, neither a port nor a clock gate")
        register_lines.append((name, cell, clocks[0], clock, pins))
    return cones, sink_lines, output_lines, register_lines


def rebuilt_sinks(path, candidate, sinks, added):
    """Data pins of the registers named in a file (one pattern a line, * the wildcard, # a comment)
    that are not points already: registers whose logic did not change but whose cones the patch
    builds as the new netlist does. A pattern that names no register fails."""
    if not path:
        return []
    patterns = [line.split("#", 1)[0].strip() for line in Path(path).read_text().splitlines()]
    patterns = [pattern for pattern in patterns if pattern]
    taken = {name for kind, name, *_ in sinks if kind == "pin"}
    registers = sorted(name for name in candidate.registers()
                       if candidate.kind(name) == "register" and name not in added)
    rebuilt = []
    for pattern in patterns:
        form = re.compile(".*".join(re.escape(part) for part in pattern.split("*")))
        named = [name for name in registers if form.fullmatch(name)]
        if not named:
            raise SystemExit(f"{path}: {pattern} names no register of {candidate.path}")
        rebuilt += [("pin", name, "D") for name in named if name not in taken and "D" in candidate.pins[name]]
        taken.update(named)
    return rebuilt


def read_points(path):
    points, problems = points_of(json.loads(Path(path).read_text()))
    for problem in problems:
        print(f"FAIL {problem}")
    return points, problems


def patch(args):
    library = Library(args.liberty)
    golden = Netlist(args.golden, library)
    candidate = Netlist(args.candidate, library)
    points, problems = read_points(args.report)
    if problems:
        return 1

    added = sorted(candidate.registers() - golden.registers())
    removed = sorted(golden.registers() - candidate.registers())
    for name in added:
        if candidate.kind(name) == "clock_gate":
            raise SystemExit(f"{name}: a new clock gate can't be patched into the layout")
    sinks, kinds = point_sinks(points, candidate, added)
    released = None
    if args.layout:
        released = Released(golden, Netlist(args.layout, library))
    matches = accepted_matches(args.matches, args.match_report) if args.matches else {}
    rebuilt = rebuilt_sinks(args.rebuild, candidate, sinks, added)
    cones, sink_lines, output_lines, register_lines = build_cones(candidate, sinks, added, released, matches,
                                                                  rebuilt)
    rebuilt_changed = sum(1 for name, pin, reference in sink_lines[len(sink_lines) - len(rebuilt):]
                          if reference[0] == "net")

    # outputs of cone cells that nothing in the patch reads stay open
    cells = []
    for name, cell, pins in sorted(cones.cells.values()):
        cells.append((name, cell, [(pin, reference) for pin, reference in pins
                                   if reference[0] != "net" or reference[1] in cones.nets]))
    Path(args.tcl).parent.mkdir(parents=True, exist_ok=True)
    with open(args.tcl, "w") as out:
        out.write(f"# Patch from {args.golden} to {args.candidate}\n")
        out.write(f"set eco_nets {quote(sorted(cones.nets))}\n")
        out.write(f"set eco_cells {quote(cells)}\n")
        out.write(f"set eco_registers {quote(register_lines)}\n")
        out.write(f"set eco_sinks {quote(sink_lines)}\n")
        out.write(f"set eco_outputs {quote(output_lines)}\n")
        out.write(f"set eco_removed {quote(removed)}\n")

    masters = Counter(cell for _, cell, _ in cells)
    lines = [
        f"golden    {args.golden}: {len(golden.cells)} instances, {len(golden.registers())} registers",
        f"candidate {args.candidate}: {len(candidate.cells)} instances, {len(candidate.registers())} registers",
        f"points that differ: {len(points)} "
        f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items())) or 'none'})",
        f"registers added: {len(added)}, removed: {len(removed)}",
        f"pins reconnected: {len(sink_lines)}, outputs reconnected: {len(output_lines)}",
        f"cone cells: {len(cells)}, cone nets: {len(cones.nets)}, gates of the layout taken into cones: {len(cones.reused)}",
        f"cone nets taken from layout nets of the same function: {len(cones.matched)} of {len(matches)} proven",
        f"registers rebuilt alike though unchanged: {len(rebuilt)} named, {rebuilt_changed} on new gates, "
        f"{cones.rebuilt_cells} cone cells for them",
        "",
        "cone cells by master:",
    ]
    lines += [f"  {count:6d} {master}" for master, count in sorted(masters.items(), key=lambda item: (-item[1], item[0]))]
    lines += ["", "registers whose logic changed:"]
    lines += [f"  {name}/{pin}" for name, pin, _ in sink_lines]
    lines += [f"  output {port}" for port, _ in output_lines]
    lines += ["", "registers added:"] + [f"  {entry[0]} ({entry[1]})" for entry in register_lines]
    lines += ["", "registers removed:"] + [f"  {name}" for name in removed]
    Path(args.summary).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:8]))
    return 0


# Functions of nets as words of random patterns over the registers, ports, macros and clock gates,
# which both netlists share by name. Equal words only propose a match; the equivalence check of
# the proposals decides.
WORD_BITS = 512
WORD_MASK = (1 << WORD_BITS) - 1


def random_word(key):
    return int.from_bytes(hashlib.blake2b(repr(key).encode(), digest_size=WORD_BITS // 8).digest(), "little")


def compile_function(expression):
    text = expression.replace("+", "|").replace("*", "&").replace("!", "~")
    if not re.fullmatch(r"[\w\s()&|^~]+", text):
        return None
    python = re.sub(r"\b(?!\d+\b)(\w+)\b", lambda m: f"v[{m.group(1)!r}]", text)
    return eval("lambda v: " + python)


def signatures(netlist):
    """A word for each net that the netlist drives or reads."""
    library = netlist.library
    compiled = {}
    value = {}
    for port, direction in netlist.ports.items():
        if direction == "input":
            value[port] = random_word(("port", port))
    gates = []
    for name, cell in netlist.cells.items():
        pins = netlist.pins[name]
        outputs = [(pin, net) for pin, net in pins.items() if net is not None and library.direction(cell, pin) == "output"]
        if not outputs:
            continue
        kind = netlist.kind(name)
        functions = library.functions.get(cell, {})
        if kind == "tie":
            for pin, net in outputs:
                value[net] = WORD_MASK if functions.get(pin, "").strip() == "1" else 0
            continue
        if kind in ("logic", "buffer"):
            for pin, _ in outputs:
                if (cell, pin) not in compiled:
                    compiled[(cell, pin)] = compile_function(functions[pin]) if pin in functions else None
            if all(compiled[(cell, pin)] for pin, _ in outputs):
                gates.append(name)
                continue
            state = ("opaque", netlist.path, name)
        else:
            state = ("state", name)
        for pin, net in outputs:
            value[net] = random_word(state + (pin,))

    waiting = defaultdict(list)
    left = {}
    ready = []
    for name in gates:
        cell = netlist.cells[name]
        inputs = {net for pin, net in netlist.pins[name].items()
                  if net is not None and library.direction(cell, pin) == "input"}
        for net in inputs:
            if net not in value and net not in netlist.driver:
                value[net] = 0 if re.fullmatch(r"\d+'[bB]0", net) else WORD_MASK if re.fullmatch(r"\d+'[bB]1", net) \
                    else random_word(("open", netlist.path, net))
        unknown = [net for net in inputs if net not in value]
        left[name] = len(unknown)
        for net in unknown:
            waiting[net].append(name)
        if not unknown:
            ready.append(name)
    while ready:
        name = ready.pop()
        cell = netlist.cells[name]
        pins = netlist.pins[name]
        inputs = {pin: value[net] for pin, net in pins.items()
                  if net is not None and library.direction(cell, pin) == "input"}
        for pin, net in pins.items():
            if net is None or library.direction(cell, pin) != "output":
                continue
            value[net] = compiled[(cell, pin)](inputs) & WORD_MASK
            for other in waiting.pop(net, []):
                left[other] -= 1
                if not left[other]:
                    ready.append(other)
    return value


def layout_words(layout):
    """Nets of the layout by word: the net of a gate, or of a plain buffer where no gate drives
    the word, never a delay cell."""
    found = {}
    for net, word in signatures(layout).items():
        if word in (0, WORD_MASK) or net not in layout.driver:
            continue
        name, pin = layout.driver[net]
        kind = layout.kind(name)
        cell = layout.cells[name]
        if kind not in ("logic", "buffer") or re.search(r"__(dly|clkdly)", cell) or re.match(r"(eco1?_)?hold_?\d", name):
            continue
        rank = 0 if kind == "logic" else 1
        if word not in found or rank < found[word][0]:
            found[word] = (rank, name, pin, net)
    return {word: entry[1:] for word, entry in found.items()}


def match(args):
    """Cone nets of the new netlist whose word a net of the released layout shares, written as
    probes on both netlists for the equivalence check that decides each."""
    library = Library(args.liberty)
    golden = Netlist(args.golden, library)
    candidate = Netlist(args.candidate, library)
    layout = Netlist(args.layout, library)
    points, problems = read_points(args.report)
    if problems:
        return 1
    added = sorted(candidate.registers() - golden.registers())
    sinks, _ = point_sinks(points, candidate, added)
    cones, _, _, _ = build_cones(candidate, sinks, added, Released(golden, layout))

    candidate_words = signatures(candidate)
    found = layout_words(layout)
    proposals = []
    for name, _, pins in sorted(cones.cells.values()):
        source = name[len("eco1_"):]
        for pin, net in sorted(candidate.pins[source].items()):
            if net is None or library.direction(candidate.cells[source], pin) != "output":
                continue
            word = candidate_words.get(net)
            if word in found:
                inst, layout_pin, layout_net = found[word]
                proposals.append({"probe": f"eco_match_{len(proposals)}", "net": net, "cell": inst,
                                  "pin": layout_pin, "layout_net": layout_net})
    # The layout is the candidate side, where cells that only load a net, such as antenna diodes,
    # are let off. Every register is cut, since only the probes count here: kept, the lanes'
    # products were left undecided in some runs and not in others, which changed the patch.
    (candidate_text, layout_text), _, _, _ = cut_texts(candidate, layout, {
        layout.path: [(entry["probe"], entry["layout_net"]) for entry in proposals],
        candidate.path: [(entry["probe"], entry["net"]) for entry in proposals],
    }, shared=True)
    write_text(args.out_golden, candidate_text)
    write_text(args.out_candidate, layout_text)
    write_text(args.proposals, json.dumps(proposals, indent=1) + "\n")
    print(f"cone cells: {len(cones.cells)}, cone nets with a layout net of the same word: {len(proposals)}")
    return 0


def accepted_matches(proposals_path, report_path):
    """The proposals that the equivalence check found equal, as references of the patch."""
    proposals = json.loads(Path(proposals_path).read_text())
    if not proposals:
        return {}
    points, problems = read_points(report_path)
    if problems:
        print("no match taken: the check of the proposals is not whole")
        return {}
    return {entry["net"]: ("cell", entry["cell"], entry["pin"]) for entry in proposals if entry["probe"] not in points}


PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd)_\d+$")


def read_def(path):
    """Cells with master and place, and each net's routing, of a DEF."""
    cells = {}
    routes = {}
    section = None
    current = None
    body = []
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS "):
                section = "cells"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                if current is not None:
                    routes[current] = "".join(body)
                section = None
                current = None
                continue
            if section == "cells":
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name] = (master, int(x), int(y), orient)
            elif section == "nets":
                if line.startswith("    - "):
                    if current is not None:
                        routes[current] = "".join(body)
                    current = line.split()[1]
                    body = []
                elif re.match(r"\s+(\+ ROUTED|NEW) ", line):
                    body.append(line.strip() + "\n")
    return cells, routes


def compare(args):
    """Figures of an ECO, from the DEF it started from and the DEF it made."""
    before, before_routes = read_def(args.before)
    after, after_routes = read_def(args.after)
    figures = Counter()
    for name, (master, x, y, orient) in after.items():
        kind = "diodes" if "__diode_" in master else "fill" if PHYSICAL.search(master) else "cells"
        if name not in before:
            figures[f"{kind}_added"] += 1
        elif kind == "cells":
            old_master, old_x, old_y, old_orient = before[name]
            if old_master != master:
                figures["cells_resized"] += 1
            if (old_x, old_y, old_orient) != (x, y, orient):
                figures["cells_moved"] += 1
    for name, (master, x, y, orient) in before.items():
        if name not in after:
            kind = "diodes" if "__diode_" in master else "fill" if PHYSICAL.search(master) else "cells"
            figures[f"{kind}_removed"] += 1
    for name, route in after_routes.items():
        if name not in before_routes:
            figures["nets_added"] += 1
        elif route != before_routes[name]:
            figures["nets_rerouted"] += 1
    figures["nets_removed"] = sum(1 for name in before_routes if name not in after_routes)
    order = ["cells_added", "cells_removed", "cells_resized", "cells_moved", "diodes_added", "diodes_removed",
             "fill_added", "fill_removed", "nets_added", "nets_removed", "nets_rerouted"]
    lines = [f"{key:16s} {figures[key]:8d}" for key in order]
    lines.append(f"{'cells_before':16s} {sum(1 for m, *_ in before.values() if not PHYSICAL.search(m)):8d}")
    lines.append(f"{'cells_after':16s} {sum(1 for m, *_ in after.values() if not PHYSICAL.search(m)):8d}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def read_clock_nets(path):
    """Pins and routing of each clock net of a DEF."""
    nets = {}
    current = None
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.startswith("    - "):
                name = line.split()[1]
                current = {"pins": set(), "routes": Counter(), "clock": False}
                nets[name] = current
            if current is None:
                continue
            if "+ USE CLOCK" in line:
                current["clock"] = True
            shape = re.match(r"\s+(?:\+ ROUTED|NEW) (.*?)\s*;?\s*$", line)
            if shape:
                current["routes"][shape.group(1)] += 1
            elif not line.lstrip().startswith("+"):
                current["pins"].update(re.findall(r"\( (\S+) (\S+) \)", line))
    return {name: net for name, net in nets.items() if net["clock"]}


def clocks(args):
    """Clock nets of the released layout whose wiring an ECO changed. A net that gained pins may
    take wire to them; any other change fails."""
    before = read_clock_nets(args.before)
    after = read_clock_nets(args.after)
    unchanged = []
    extended = []
    changed = []
    for name, net in sorted(before.items()):
        new = after.get(name)
        if new is None:
            changed.append((name, "gone"))
        elif new["routes"] == net["routes"] and new["pins"] == net["pins"]:
            unchanged.append(name)
        elif new["pins"] > net["pins"]:
            kept = sum((net["routes"] & new["routes"]).values())
            total = sum(net["routes"].values())
            extended.append((name, len(new["pins"] - net["pins"]), total - kept, sum(new["routes"].values()) - kept))
        else:
            removed = sum((net["routes"] - new["routes"]).values())
            added = sum((new["routes"] - net["routes"]).values())
            changed.append((name, f"{removed} shapes removed, {added} added"))
    lines = [
        f"released clock nets  {len(before):6d}",
        f"unchanged            {len(unchanged):6d}",
        f"extended to new pins {len(extended):6d}",
        f"changed otherwise    {len(changed):6d}",
        f"new clock nets       {len(set(after) - set(before)):6d}",
        "",
    ]
    lines += [f"extended {name}: {pins} new pins, {removed} of its shapes gone, {added} added"
              for name, pins, removed, added in extended]
    lines += [f"changed  {name}: {what}" for name, what in changed]
    lines += ["", "FAIL released clock wiring changed" if changed else "PASS released clock wiring kept"]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if changed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)

    cutting = steps.add_parser("cut", help="write both netlists with the unpaired registers cut out")
    cutting.add_argument("--golden", required=True)
    cutting.add_argument("--candidate", required=True)
    cutting.add_argument("--liberty", action="append", required=True)
    cutting.add_argument("--out-golden", required=True)
    cutting.add_argument("--out-candidate", required=True)

    patching = steps.add_parser("patch", help="write the cones of the points that differ as a Tcl patch")
    patching.add_argument("--golden", required=True)
    patching.add_argument("--candidate", required=True)
    patching.add_argument("--liberty", action="append", required=True)
    patching.add_argument("--report", required=True, help="report.json of the equivalence check of the cut netlists")
    patching.add_argument("--layout", help="netlist of the released layout, whose unchanged gates the cones reuse")
    patching.add_argument("--matches", help="proposed matches of cone nets to layout nets, from the match step")
    patching.add_argument("--match-report", help="report.json of the equivalence check of the proposed matches")
    patching.add_argument("--rebuild", help="file of register patterns whose cones are built as the new netlist's")
    patching.add_argument("--tcl", required=True)
    patching.add_argument("--summary", required=True)

    comparing = steps.add_parser("compare", help="count cells and nets that an ECO changed, from two DEFs")
    comparing.add_argument("--before", required=True)
    comparing.add_argument("--after", required=True)
    comparing.add_argument("--out", required=True)

    matching = steps.add_parser("match", help="propose layout nets for cone nets of the same function")
    matching.add_argument("--golden", required=True)
    matching.add_argument("--candidate", required=True)
    matching.add_argument("--liberty", action="append", required=True)
    matching.add_argument("--layout", required=True)
    matching.add_argument("--report", required=True, help="report.json of the equivalence check of the cut netlists")
    matching.add_argument("--out-golden", required=True, help="the new netlist, cut and with a probe on each proposal")
    matching.add_argument("--out-candidate", required=True, help="the layout netlist, cut and with the same probes")
    matching.add_argument("--proposals", required=True)

    checking = steps.add_parser("clocks", help="compare the clock nets' wiring of two DEFs")
    checking.add_argument("--before", required=True)
    checking.add_argument("--after", required=True)
    checking.add_argument("--out", required=True)

    args = parser.parse_args()
    return {"cut": cut, "patch": patch, "match": match, "compare": compare, "clocks": clocks}[args.step](args)


if __name__ == "__main__":
    sys.exit(main())
