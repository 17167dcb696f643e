#!/usr/bin/env python3
"""Known control outputs after reset: the simulation run, and a netlist copy with one reset cut."""

import argparse
import re
import sys
from pathlib import Path

from scan_shift import Netlist, pass_kind, simulate

RESET_PINS = {"RESET_B": "1'b1", "SET_B": "1'b1"}


def run(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = simulate(args.sim, args.files, work / "xcheck.log", "XCHECK PASS",
                        ("   all", "  ", "output", "ERROR"), args.timeout)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"xcheck {args.name}:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


def cut_reset(args):
    """Ties off the reset of the flop that drives one output, so that the flop starts and stays unknown
    while every input is idle."""
    netlist = Netlist(args.netlist)
    driver = netlist.drivers()
    net = args.output
    while True:
        net = netlist.assigns.get(net, net)
        if net not in driver:
            raise SystemExit(f"{args.output}: net {net} has no driving cell")
        name, _ = driver[net]
        if not pass_kind(netlist.cells[name]):
            break
        net = netlist.pins[name]["A"]
    pins = [pin for pin in RESET_PINS if pin in netlist.pins[name]]
    if not pins:
        raise SystemExit(f"{args.output} comes from {netlist.cells[name]} {name}, which has no reset pin")

    start, end = netlist.spans[name]
    statement = netlist.text[start:end]
    for pin in pins:
        statement = re.sub(rf"\.{pin}\s*\((.*?)\)(\s*[,)])", rf".{pin}({RESET_PINS[pin]})\2", statement, flags=re.S)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(netlist.text[:start] + statement + netlist.text[end:])
    print(f"{args.output}: {', '.join(pins)} of {netlist.cells[name]} {name} tied off; wrote {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)

    check = steps.add_parser("run", help="run the bench and judge its log")
    check.add_argument("--name", required=True, help="what is simulated, for the summary line")
    check.add_argument("--work", required=True, help="folder for the command and log")
    check.add_argument("--sim", required=True, help="simulator command, before the files")
    check.add_argument("--timeout", type=int, default=600)
    check.add_argument("files", nargs="+", help="models, design and bench")

    cut = steps.add_parser("cut-reset", help="write a netlist copy in which one output's flop has no reset")
    cut.add_argument("--netlist", required=True)
    cut.add_argument("--output", default="m_raw_tvalid")
    cut.add_argument("--out", required=True)

    args = parser.parse_args()
    return run(args) if args.step == "run" else cut_reset(args)


if __name__ == "__main__":
    sys.exit(main())
