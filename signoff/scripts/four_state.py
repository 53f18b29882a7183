#!/usr/bin/env python3
# ============================================================================
# four_state.py    Source list and verdict of the four-state simulation
# ============================================================================

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
BENCH = os.path.join(HERE, "four_state_tb.sv")
OUTPUTS = ["smp_ready", "dec_ready", "rpt_valid", "rpt_last", "ring_out_valid", "ring_out_start"] + \
          [f"scan_out[{index}]" for index in range(16)]


def write_files(arguments):
    sources = arguments.models + arguments.design + [BENCH]
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        print(f"FAIL  four-state  missing {', '.join(missing)}")
        sys.exit(1)
    os.makedirs(arguments.out, exist_ok=True)
    for name in ("sim.log", "status"):
        if os.path.exists(os.path.join(arguments.out, name)):
            os.remove(os.path.join(arguments.out, name))
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        handle.write("-DFUNCTIONAL\n-DUNIT_DELAY=\n")
        for path in sources:
            handle.write(os.path.abspath(path) + "\n")


def judge(arguments):
    log = os.path.join(arguments.out, "sim.log")
    status_file = os.path.join(arguments.out, "status")
    try:
        lines = open(log).read().splitlines()
        status = int(open(status_file).read().strip())
    except (OSError, ValueError) as error:
        print(f"FAIL  four-state {arguments.label}  no simulation result: {error}")
        sys.exit(1)

    rows = {}
    finished = None
    for line in lines:
        match = re.match(r"output (\S+) samples (\d+) unknown (\d+) first ([\d.]+)$", line)
        if match:
            rows[match.group(1)] = (int(match.group(2)), int(match.group(3)), float(match.group(4)))
        match = re.match(r"four-state done at ([\d.]+) ns", line)
        if match:
            finished = float(match.group(1))

    print(f"Four-state simulation of the {arguments.label}, all resets low for 250 ns, inputs at rest")
    print(f"{'output':<18}{'samples':>9}{'unknown':>9}{'first unknown ns':>18}")
    failures = 0
    for name in OUTPUTS:
        if name not in rows:
            print(f"{name:<18}{'-':>9}{'-':>9}{'':>18}  not reported")
            failures += 1
            continue
        samples, unknown, first = rows[name]
        bad = samples == 0 or unknown > 0
        failures += bad
        print(f"{name:<18}{samples:>9}{unknown:>9}{(f'{first:.1f}' if unknown else '-'):>18}"
              + ("  FAIL" if bad else ""))
    if status != 0 or finished is None:
        print(f"FAIL  four-state {arguments.label}  the simulation ended with status {status}"
              + ("" if finished else " before its end") + f", see {log}")
        sys.exit(1)
    print(f"{'FAIL' if failures else 'PASS'}  four-state {arguments.label}  "
          f"{len(OUTPUTS) - failures} of {len(OUTPUTS)} control outputs known after reset, "
          f"{finished:.0f} ns simulated")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the control outputs after reset.")
    commands = parser.add_subparsers(dest="command", required=True)
    files = commands.add_parser("files", help="write the source list")
    files.add_argument("--models", nargs="+", required=True)
    files.add_argument("--design", nargs="+", required=True, help="RTL files or one netlist")
    files.add_argument("--out", required=True)
    verdict = commands.add_parser("judge", help="read the simulation's log")
    verdict.add_argument("--out", required=True)
    verdict.add_argument("--label", default="design")
    arguments = parser.parse_args()
    if arguments.command == "files":
        write_files(arguments)
    else:
        judge(arguments)


if __name__ == "__main__":
    main()
