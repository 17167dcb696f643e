#!/usr/bin/env python3
"""Scan chains of a placed or routed netlist: trace, shift simulation, and a copy with a chain broken."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 8
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_SELECTS = ("csb0", "csb1")

# single-input cells that pass a chain through, with their polarity
PASS_CELL = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd[123]|dlymetal6s[246]s|clkdlybuf4s[1-5]0|"
                       r"inv|clkinv|clkinvlp|bufinv)_\d+$")
INVERTING = {"inv", "clkinv", "clkinvlp", "bufinv"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "supply0", "supply1"}
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "COUT", "SUM"}


class Netlist:
    """Instances, ports and assignments of one flat module, with each pin's net by name."""

    def __init__(self, path):
        self.text = Path(path).read_text()
        self.cells = {}
        self.pins = {}
        self.spans = {}
        self.assigns = {}
        self.parse()

    @staticmethod
    def unescape(name):
        return name[1:] if name.startswith("\\") else name

    def parse(self):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", lambda m: " " * len(m.group(0)), self.text, flags=re.S)
        tokens = [(m.group(0), m.start()) for m in TOKEN.finditer(text)]
        index = 0
        while index < len(tokens):
            word, start = tokens[index]
            if word in KEYWORDS:
                while tokens[index][0] != ";" and word != "endmodule":
                    index += 1
                index += 1
                continue
            if word == "assign":
                end = index
                while tokens[end][0] != ";":
                    end += 1
                body = [t for t, _ in tokens[index + 1:end]]
                equal = body.index("=")
                self.assigns[self.net(body[:equal])] = self.net(body[equal + 1:])
                index = end + 1
                continue
            if word.startswith("`") or word == "(":
                index += 1
                continue
            # cell instance: CELL NAME ( .PIN(net), ... );
            cell = word
            name = self.unescape(tokens[index + 1][0])
            pins = {}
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
                    pins[pin] = self.net(body) if body else None
                cursor += 1
            self.cells[name] = cell
            self.pins[name] = pins
            self.spans[name] = (start, tokens[cursor][1] + 1)
            index = cursor + 1

    def net(self, body):
        if len(body) == 1:
            return self.unescape(body[0])
        if len(body) == 4 and body[1] == "[" and body[3] == "]":
            return f"{self.unescape(body[0])}[{body[2]}]"
        return " ".join(body)

    def drivers(self):
        """Net name to (instance, output pin); ports and constants drive nothing here."""
        driver = {}
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if net is not None and pin in OUTPUT_PINS:
                    driver[net] = (name, pin)
        return driver


def pass_kind(cell):
    match = PASS_CELL.match(cell)
    return match.group(1) if match else None


def trace(netlist):
    """Each chain from scan_out back to scan_in: its flops from the first to the last, its polarity,
    and where it breaks off if it does not reach its own scan_in port."""
    driver = netlist.drivers()
    chains = []
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        flops = []
        inverted = False
        seen = set()
        problem = None
        while problem is None:
            net = netlist.assigns.get(net, net)
            if net == f"scan_in[{chain}]":
                break
            name, pin = driver.get(net, (None, None))
            kind = pass_kind(netlist.cells[name]) if name else None
            if net in seen:
                problem = f"loop at net {net}"
            elif name is None:
                problem = f"net {net} has no driver"
            elif kind:
                inverted ^= kind in INVERTING
                seen.add(net)
                net = netlist.pins[name]["A"]
            elif pin == "Q" and "SCD" in netlist.pins[name]:
                seen.add(net)
                flops.append(name)
                net = netlist.pins[name]["SCD"]
            else:
                problem = f"net {net} comes from {netlist.cells[name]} {name}"
        flops.reverse()
        chains.append((flops, inverted, problem))
    return chains


def stitch_report(path):
    if not Path(path).is_file():
        raise SystemExit(f"no stitch report: {path} is missing")
    lengths = {}
    for line in Path(path).read_text().splitlines():
        match = re.search(r"FLW-0026\] chain (\d+) on (\w+): (\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(3))
    if sorted(lengths) != list(range(CHAINS)):
        raise SystemExit(f"{path}: stitch report names chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths


def case_function(kind, name, values, default="0"):
    lines = [f"function automatic {kind} {name}(int index);", "  case (index)"]
    lines += [f"    {index}: return {value};" for index, value in enumerate(values)]
    lines += [f"    default: return {default};", "  endcase", "endfunction", ""]
    return lines


def write_include(path, lengths, inverted, macros):
    selects = [(macro, pin) for macro in macros for pin in SRAM_SELECTS]
    lines = case_function("int", "chain_length", [lengths[chain] for chain in range(CHAINS)])
    lines += case_function("bit", "chain_inverted", [int(inverted[chain]) for chain in range(CHAINS)])
    lines += case_function("string", "select_name", [f'"{macro}/{pin}"' for macro, pin in selects], '""')
    lines += [f"localparam int SELECTS = {len(selects)};", f"wire [{len(selects) - 1}:0] selects_n = {{"]
    lines.append(",\n".join(f"  dut.\\{macro} .{pin}" for macro, pin in reversed(selects)))
    lines.append("};")
    Path(path).write_text("\n".join(lines) + "\n")


def simulate(sim, files, log, pass_line, echo, timeout):
    """Runs the simulator into log and echoes the bench's summary lines. Returns the failures: a
    time-out, a non-zero exit or a missing pass line."""
    command = shlex.split(sim) + files
    Path(log).with_suffix(".cmd").write_text(shlex.join(command) + "\n")
    failures = []
    start = time.time()
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
    lines = Path(log).read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith(echo):
            print(line)
    print(f"simulation took {time.time() - start:.1f} s")
    if status is None:
        failures.append(f"simulation timed out after {timeout} s")
    elif status != 0:
        failures.append(f"simulation exited with {status} (log {log})")
    if pass_line not in lines:
        failures.append(f"the bench did not print {pass_line}")
    return failures


def run(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = []

    start = time.time()
    netlist = Netlist(args.netlist)
    scan_flops = {name for name, pins in netlist.pins.items() if "SCD" in pins}
    if args.spares:
        spares = {name for name in scan_flops if name.startswith(args.spares)}
        scan_flops -= spares
        print(f"{len(spares)} spare flops ({args.spares}*) are left off the chains")
    macros = sorted(name for name, cell in netlist.cells.items() if cell == SRAM)
    print(f"netlist {args.netlist}: {len(netlist.cells)} instances, {len(scan_flops)} scan flops, "
          f"{len(macros)} macros, read in {time.time() - start:.1f} s")
    if len(macros) != args.macros:
        failures.append(f"{len(macros)} instances of {SRAM}, expected {args.macros}")

    chains = trace(netlist)
    report = stitch_report(args.stitch_log)
    on_chain = set()
    print(f"{'chain':>5} {'traced':>7} {'stitched':>8}  first flop / last flop")
    for chain, (flops, inverted, problem) in enumerate(chains):
        on_chain.update(flops)
        print(f"{chain:>5} {len(flops):>7} {report[chain]:>8}  {flops[0] if flops else '-'} / "
              f"{flops[-1] if flops else '-'}{'  (inverted)' if inverted else ''}")
        if problem:
            failures.append(f"chain {chain} breaks off {len(flops)} flops before scan_out: {problem}")
        if not flops or not report[chain]:
            failures.append(f"chain {chain} has no flops")
        if len(flops) != report[chain]:
            failures.append(f"chain {chain}: {len(flops)} flops traced, {report[chain]} stitched")
    if on_chain != scan_flops:
        failures.append(f"{len(scan_flops - on_chain)} scan flops are on no chain")

    # the bench expects the stitched lengths, so that a chain the netlist shortens fails in simulation too
    include = work / "scan_chains.svh"
    write_include(include, report, [inverted for _, inverted, _ in chains], macros)

    status = simulate(args.sim, args.files + [f"+incdir+{work}", f"+pattern={args.pattern}"], work / "shift.log",
                      "SCAN SHIFT PASS", ("chain ", "select ", "shift "), args.timeout)
    failures += status

    for failure in failures:
        print(f"FAIL {failure}")
    print("scan shift:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


def break_chain(args):
    """Moves SCD of the middle flop of one chain to the Q net two flops before it, which skips a
    flop: the chain is one shorter than stitched and that flop is on no chain."""
    netlist = Netlist(args.netlist)
    flops, _, problem = trace(netlist)[args.chain]
    if problem or len(flops) < 3:
        raise SystemExit(f"chain {args.chain} can't be broken: {problem or 'too short'}")
    middle = len(flops) // 2
    victim, source = flops[middle], flops[middle - 2]
    new_net = netlist.pins[source]["Q"]
    start, end = netlist.spans[victim]
    statement = netlist.text[start:end]
    old = re.search(r"\.SCD\s*\((.*?)\)\s*[,)]", statement, flags=re.S)
    wire = f"\\{new_net} " if not re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", new_net) else new_net
    statement = statement[:old.start(1)] + wire + statement[old.end(1):]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(netlist.text[:start] + statement + netlist.text[end:])
    print(f"chain {args.chain}: SCD of {victim} (flop {middle + 1}) moved from {old.group(1).strip()} "
          f"to {new_net}, the Q of flop {middle - 1}; wrote {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)

    shift = steps.add_parser("run", help="trace the chains and run the shift bench")
    shift.add_argument("--netlist", required=True)
    shift.add_argument("--stitch-log", required=True, help="placement log with the stitch report")
    shift.add_argument("--work", required=True, help="folder for the include, command and log")
    shift.add_argument("--sim", required=True, help="simulator command, before the files")
    shift.add_argument("--pattern", type=int, default=512, help="bits checked on the longest chain")
    shift.add_argument("--macros", type=int, default=8)
    shift.add_argument("--timeout", type=int, default=3600)
    shift.add_argument("--spares", help="name prefix of spare flops, which no chain holds")
    shift.add_argument("files", nargs="+", help="models, netlist and bench")

    broken = steps.add_parser("break", help="write a copy with one chain broken")
    broken.add_argument("--netlist", required=True)
    broken.add_argument("--chain", type=int, default=3)
    broken.add_argument("--out", required=True)

    args = parser.parse_args()
    return run(args) if args.step == "run" else break_chain(args)


if __name__ == "__main__":
    sys.exit(main())
