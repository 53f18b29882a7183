#!/usr/bin/env python3
# ============================================================================
# scan_shift.py    Scan shift simulation through every chain
# ============================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time

import netlist

HERE = os.path.dirname(os.path.abspath(__file__))
BENCH = os.path.join(HERE, "scan_shift_tb.sv")
CHAINS = 16


def trace_chain(design, index):
    """Registers from scan_in[index] to scan_out[index], in shift order."""
    test_mode = lambda net: design.source(net) == ("PORT", "test_mode")
    net = f"scan_out[{index}]"
    if net not in design.ports:
        return None, f"no port {net}"
    chain = []
    while True:
        owner, pin = design.source(net)
        if owner == "PORT":
            if pin == f"scan_in[{index}]":
                chain.reverse()
                return chain, None
            return None, f"reaches port {pin}"
        if owner in (None, "CONST"):
            return None, f"ends at {owner or 'an undriven net'} {pin}"
        cell = design.cell(owner)
        if cell is None:
            return None, f"ends at {owner}, a cell with no view"
        if cell.flop:
            if owner in chain:
                return None, f"loops at {owner}"
            chain.append(owner)
            net = design.net_of.get((owner, "SCD"))
            if net is None:
                return None, f"{owner} has no scan input"
            continue

        # The test-mode gate at the output: follow its other input
        others = [design.net_of.get((owner, pin)) for pin in cell.inputs()]
        others = [other for other in others if not test_mode(other)]
        if len(others) != 1:
            return None, f"ends at {owner} ({cell.name})"
        net = others[0]


def read_report(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 3 and words[0].isdigit():
                lengths[int(words[0])] = int(words[2])
            elif words and words[0] != "chain":
                raise ValueError(f"{path}: unread line {line.strip()}")
    return lengths


def stamp(paths, options):
    digest = hashlib.sha256(" ".join(options).encode())
    for path in paths:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM simulation models")
    parser.add_argument("--report", help="the flow's chain report, whose lengths are expected")
    parser.add_argument("--top", default="aosta_tle")
    parser.add_argument("--simulator", default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    inputs = [arguments.netlist, BENCH] + arguments.models + arguments.liberty
    inputs += [arguments.report] if arguments.report else []
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        print(f"FAIL  scan shift  missing {', '.join(missing)}")
        sys.exit(1)

    # Chains in the netlist
    cells = netlist.read_liberty(arguments.liberty)
    design = netlist.Netlist(arguments.netlist, cells, arguments.top)
    traced = {}
    problems = {}
    for index in range(CHAINS):
        chain, problem = trace_chain(design, index)
        traced[index] = len(chain) if chain else None
        if problem:
            problems[index] = problem
    try:
        expected = read_report(arguments.report) if arguments.report else dict(traced)
    except ValueError as error:
        print(f"FAIL  scan shift  {error}")
        sys.exit(1)
    longest = max([length or 0 for length in list(expected.values()) + list(traced.values())] + [1])
    cycles = 2 * longest + 64

    # Build once for each netlist
    build = os.path.join(arguments.out, "obj")
    binary = os.path.join(build, "scan_shift_tb")
    options = ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "scan_shift_tb", "-j", str(arguments.threads),
               "--Mdir", build, "-o", "scan_shift_tb"]
    sources = arguments.models + [arguments.netlist, BENCH]
    key = stamp(sources, options)
    stamp_file = os.path.join(build, "inputs.sha")
    start = time.time()
    if not (os.path.isfile(binary) and os.path.isfile(stamp_file) and open(stamp_file).read() == key):
        log = os.path.join(arguments.out, "build.log")
        with open(log, "w") as handle:
            status = subprocess.call([arguments.simulator] + options + sources,
                                     stdout=handle, stderr=subprocess.STDOUT)
        if status != 0 or not os.path.isfile(binary):
            print(f"FAIL  scan shift  the simulation did not build, see {log}")
            sys.exit(1)
        with open(stamp_file, "w") as handle:
            handle.write(key)
    built = time.time() - start

    start = time.time()
    run = subprocess.run([binary, f"+cycles={cycles}", "+verilator+rand+reset+2"],
                         capture_output=True, text=True)
    with open(os.path.join(arguments.out, "run.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    measured = {}
    finished = False
    for line in run.stdout.splitlines():
        match = re.match(r"chain (\d+) delay (-?\d+)$", line)
        if match:
            measured[int(match.group(1))] = int(match.group(2))
        elif line.startswith("scan shift done"):
            finished = True
    ran = time.time() - start

    print(f"Scan shift of {cycles} clk_scan cycles, test_mode and scan_en high, resets released")
    print(f"{'chain':>5}{'report':>9}{'traced':>9}{'shifted':>9}  result")
    failures = 0
    for index in range(CHAINS):
        want = expected.get(index)
        got = measured.get(index)
        passed = want is not None and got == want and traced[index] == want and index not in problems
        failures += not passed
        notes = ["pattern lost" if got == -1 else "length differs" if got != want else ""]
        notes += [f"trace {problems[index]}"] if index in problems else []
        note = ", ".join(note for note in notes if note)
        print(f"{index:>5}{want if want is not None else '-':>9}{traced[index] or '-':>9}"
              f"{got if got not in (None, -1) else '-':>9}  {'pass' if passed else 'FAIL ' + note}")
    print(f"build {built:.0f} s, run {ran:.0f} s")

    if run.returncode != 0 or not finished:
        print(f"FAIL  scan shift  the simulation ended early (status {run.returncode})")
        sys.exit(1)
    print(f"{'FAIL' if failures else 'PASS'}  scan shift  {CHAINS - failures} of {CHAINS} chains "
          f"return the pattern after their length")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
