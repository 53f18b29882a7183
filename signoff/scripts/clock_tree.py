#!/usr/bin/env python3
# ============================================================================
# clock_tree.py    Clock insertion and skew per region, gate locations
# ============================================================================

import argparse
import os
import re
import statistics
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_arrival.tcl")
REGIONS = ("sample", "correlator", "beam", "tracker", "ungated")

# ----------------------------------------------------------------------------
# Limits of the specification, in ns and um
# ----------------------------------------------------------------------------
INSERTION_MAX   = 3.0
PORT_MAX        = 2.8
PORT_BELOW_MEAN = 0.5
SKEW_MAX        = {"clk_smp": 0.6, "clk_host": 0.5, "clk_ring": 0.5}
GATE_DISTANCE   = 100.0


class Result:
    def __init__(self):
        self.failures = 0

    def report(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<34} {detail}")
        self.failures += not passed


# ----------------------------------------------------------------------------
# Timing sessions
# ----------------------------------------------------------------------------
def run_corner(arguments, corner, libs, spef):
    out = os.path.join(arguments.out, f"clock_{corner}.tsv")
    log = os.path.join(arguments.out, f"clock_{corner}.log")
    if os.path.exists(out):
        os.remove(out)
    environment = dict(os.environ,
                       CLOCK_LEFS=" ".join(arguments.lefs),
                       CLOCK_LIBS=" ".join(libs),
                       CLOCK_DEF=arguments.def_file,
                       CLOCK_SDC=" ".join(arguments.sdc),
                       CLOCK_SPEF=spef,
                       CLOCK_CORNER=corner,
                       CLOCK_OUT=out)
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.call(arguments.timer + ["-exit", SCRIPT], env=environment,
                                 stdout=handle, stderr=subprocess.STDOUT)
    return corner, out, log, status, time.time() - start


def read_session(path):
    records = {"clock": [], "port_register": [], "trunk": [], "root": [], "annotation": []}
    complete = False
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                complete = True
            elif fields[0] in records:
                records[fields[0]].append(fields[1:])
            elif fields[0] not in ("corner", "parasitics"):
                raise ValueError(f"{path}: unread line {line.strip()}")
    if not complete:
        raise ValueError(f"{path}: cut short")
    return records


def classify(source):
    gate = re.match(r"u_clocks\.u_gate_(\w+)\.", source)
    if gate:
        return "clk_smp", gate.group(1)
    mux = re.match(r"u_clocks\.u_mux_(\w+)\.", source)
    if mux:
        return f"clk_{mux.group(1)}", "ungated" if mux.group(1) == "smp" else f"clk_{mux.group(1)}"
    return None, source


def stats(values):
    if not values:
        return None
    return min(values), statistics.fmean(values), max(values)


# ----------------------------------------------------------------------------
# Tables and limits
# ----------------------------------------------------------------------------
def judge_corner(corner, records, result):
    groups = {}
    clocks = {"clk_smp": [], "clk_host": [], "clk_ring": []}
    arrival_of = {}
    untraced = []
    for pin, master, _, _, source, late, _ in records["clock"]:
        clock, region = classify(source)
        if clock is None or region not in REGIONS + ("clk_host", "clk_ring") or late == "none":
            untraced.append(f"{pin} ({source}, {late})")
            continue
        value = float(late)
        kind = "sram" if master.startswith("sky130_sram_") else "flop"
        groups.setdefault(region, {"flop": [], "sram": []})[kind].append(value)
        clocks[clock].append(value)
        arrival_of[pin.rsplit("/", 1)[0]] = (clock, value)

    print(f"Clock arrival at {corner}: late rising edge, derated, ns")
    print(f"{'branch':<18}{'flops':>7}{'SRAM pins':>11}{'min':>9}{'mean':>9}{'max':>9}{'skew':>9}")
    for region in REGIONS + ("clk_host", "clk_ring"):
        group = groups.get(region, {"flop": [], "sram": []})
        values = group["flop"] + group["sram"]
        if not values:
            print(f"{region:<18}{0:>7}{0:>11}{'-':>9}{'-':>9}{'-':>9}{'-':>9}")
            continue
        low, mean, high = stats(values)
        print(f"{region:<18}{len(group['flop']):>7}{len(group['sram']):>11}"
              f"{low:>9.3f}{mean:>9.3f}{high:>9.3f}{high - low:>9.3f}")

    smp = stats(clocks["clk_smp"])
    ports = {}
    missing_ports = set()
    for _, instance, _ in records["port_register"]:
        if instance in arrival_of and arrival_of[instance][0] == "clk_smp":
            ports[instance] = arrival_of[instance][1]
        else:
            missing_ports.add(instance)
    ports = list(ports.values())
    if smp:
        low, mean, high = smp
        flops = sum(len(groups.get(region, {"flop": []})["flop"]) for region in REGIONS)
        print(f"{'clk_smp, all':<18}{flops:>7}{len(clocks['clk_smp']) - flops:>11}"
              f"{low:>9.3f}{mean:>9.3f}{high:>9.3f}{high - low:>9.3f}")
    if ports:
        low, port_mean, high = stats(ports)
        print(f"{'port registers':<18}{len(ports):>7}{'-':>11}"
              f"{low:>9.3f}{port_mean:>9.3f}{high:>9.3f}{high - low:>9.3f}")
    print()

    result.report(not untraced, f"{corner} clock pins traced",
                  f"{len(records['clock'])} pins, {len(untraced)} without a known branch or arrival"
                  + (f": {', '.join(untraced[:4])}" if untraced else ""))
    if smp is None:
        result.report(False, f"{corner} clk_smp insertion", "no clk_smp pins")
        return
    result.report(smp[2] <= INSERTION_MAX, f"{corner} clk_smp insertion",
                  f"{smp[2]:.3f} ns at most (limit {INSERTION_MAX:.1f} ns)")
    for clock, limit in SKEW_MAX.items():
        values = stats(clocks[clock])
        if values is None:
            result.report(False, f"{corner} {clock} skew", "no pins")
            continue
        result.report(values[2] - values[0] <= limit, f"{corner} {clock} skew",
                      f"{values[2] - values[0]:.3f} ns (limit {limit:.1f} ns)")
    window = (smp[1] - PORT_BELOW_MEAN, PORT_MAX)
    inside = ports and not missing_ports and window[0] <= min(ports) and max(ports) <= window[1]
    result.report(bool(inside), f"{corner} port registers",
                  (f"{min(ports):.3f} to {max(ports):.3f} ns" if ports else "none found")
                  + f", window {window[0]:.3f} to {window[1]:.1f} ns, {len(ports)} registers"
                  + (f", {len(missing_ports)} not on clk_smp" if missing_ports else ""))


def judge_gates(records, result):
    if not records["root"]:
        result.report(False, "gate locations", "no clk_smp pin in the layout")
        return
    root_x, root_y = (float(value) for value in records["root"][0][1:3])
    print(f"Clock root and gates: clk_smp pin at ({root_x:.2f}, {root_y:.2f}) um, "
          f"Manhattan distance to the cell centre")
    print(f"{'cell':<36}{'master':<30}{'x um':>10}{'y um':>10}{'distance':>10}  fed by")
    far = []
    found = set()
    for name, master, x, y, fed_by in sorted(records["trunk"]):
        distance = abs(float(x) - root_x) + abs(float(y) - root_y)
        print(f"{name:<36}{master:<30}{float(x):>10.2f}{float(y):>10.2f}{distance:>10.1f}  {fed_by}")
        match = re.match(r"u_clocks\.u_(gate_\w+|mux_smp)\.", name)
        if match is None and fed_by != "input":
            continue
        if match:
            found.add(match.group(1))
        if distance > GATE_DISTANCE:
            far.append(f"{name} {distance:.0f} um")
        if match and match.group(1).startswith("gate") and not fed_by.startswith("u_clocks.u_mux_smp."):
            far.append(f"{name} fed by {fed_by}")
    print()
    expected = {"mux_smp", "gate_sample", "gate_correlator", "gate_beam", "gate_tracker"}
    missing = sorted(expected - found)
    result.report(not far and not missing, "gate locations",
                  f"{len(found)} of 5 clk_smp mux and gates found, {len(far)} misplaced "
                  f"(limit {GATE_DISTANCE:.0f} um from the pin, fed by the mux)"
                  + (f": {', '.join(far)}" if far else "") + (f"; missing {missing}" if missing else ""))


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew per region at two corners.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--slow-spef", required=True, help="SPEF file, or 'estimate'")
    parser.add_argument("--fast-spef", required=True, help="SPEF file, or 'estimate'")
    parser.add_argument("--slow-corner", default="ss_100C_1v60")
    parser.add_argument("--fast-corner", default="ff_n40C_1v95")
    parser.add_argument("--timer", default="openroad -no_init", help="timing tool command")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    arguments.timer = arguments.timer.split()
    os.makedirs(arguments.out, exist_ok=True)

    result = Result()
    inputs = [arguments.def_file] + arguments.lefs + arguments.sdc + arguments.slow_libs + arguments.fast_libs
    inputs += [spef for spef in (arguments.slow_spef, arguments.fast_spef) if spef != "estimate"]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        result.report(False, "inputs", "missing " + ", ".join(missing))
        sys.exit(1)
    for corner, spef in ((arguments.slow_corner, arguments.slow_spef), (arguments.fast_corner, arguments.fast_spef)):
        print(f"{corner}: parasitics {'estimated from the placement' if spef == 'estimate' else 'from ' + spef}")
    print(f"layout {arguments.def_file}")
    print()

    # One corner in each session, both at once
    jobs = ((arguments.slow_corner, arguments.slow_libs, arguments.slow_spef),
            (arguments.fast_corner, arguments.fast_libs, arguments.fast_spef))
    with ThreadPoolExecutor(max_workers=2) as pool:
        sessions = list(pool.map(lambda job: run_corner(arguments, *job), jobs))

    gates_done = False
    for corner, out, log, status, seconds in sessions:
        try:
            if status != 0:
                raise ValueError(f"session ended with {status}, see {log}")
            records = read_session(out)
        except (OSError, ValueError) as error:
            result.report(False, f"{corner} timing session", str(error))
            continue
        print(f"{corner}: session {seconds:.0f} s")
        annotation = records["annotation"][0][0] if records["annotation"] else "none"
        if annotation != "estimate":
            unannotated = [int(count) for count in re.findall(r"Found (\d+) (?:partially )?unannotated", annotation)]
            result.report(bool(unannotated) and not any(unannotated), f"{corner} parasitics",
                          f"{annotation or 'no annotation report'}" if any(unannotated) or not unannotated
                          else "every driver annotated")
        if not gates_done:
            judge_gates(records, result)
            gates_done = True
        judge_corner(corner, records, result)
        print()

    print(f"{'FAIL' if result.failures else 'PASS'}  clock tree  {result.failures} of the limits missed")
    sys.exit(1 if result.failures else 0)


if __name__ == "__main__":
    main()
