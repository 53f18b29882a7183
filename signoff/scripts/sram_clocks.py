#!/usr/bin/env python3
# ============================================================================
# sram_clocks.py    SRAM port clock edges against accesses
# ============================================================================

import argparse
import glob
import json
import os
import re
import sys

MACROS = ["u_buffer.u_bank0", "u_buffer.u_bank1", "u_buffer.u_bank2", "u_buffer.u_bank3",
          "u_calibration.u_table", "u_beam.u_steering",
          "u_tracker.g_bank[0].u_sram", "u_tracker.g_bank[1].u_sram",
          "u_tracker.g_bank[2].u_sram", "u_tracker.g_bank[3].u_sram"]
PORTS = [(macro, port) for macro in MACROS for port in (0, 1)]
FIELDS = ["edges", "accesses", "writes", "shared", "idle", "unknown", "selected", "starts", "releases"]
PORT_LINE = re.compile(r"sram port (\S+) ([01])" + "".join(rf" {field} (\d+)" for field in FIELDS) + "$")
EVENT_LINE = re.compile(r"sram event (\S+) ([01]) (stray|held-write|unsure-write|read) count (\d+) "
                        r"time ([\d.]+) cycle (\d+) value ([01xz])$")

# Port 0 of these macros is only ever written
WRITE_ONLY = {"u_buffer.u_bank0", "u_buffer.u_bank1", "u_buffer.u_bank2", "u_buffer.u_bank3",
              "u_tracker.g_bank[0].u_sram", "u_tracker.g_bank[1].u_sram",
              "u_tracker.g_bank[2].u_sram", "u_tracker.g_bank[3].u_sram"}


# ----------------------------------------------------------------------------
# Source list
# ----------------------------------------------------------------------------
def write_files(arguments):
    design = [arguments.netlist] if arguments.netlist else arguments.rtl
    sources = arguments.models + design + arguments.bench
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        print(f"FAIL  sram clocks  missing {', '.join(missing)}")
        sys.exit(1)
    os.makedirs(arguments.out, exist_ok=True)
    for pattern in ("*.log", "*.err", "*.status"):
        for path in glob.glob(os.path.join(arguments.out, pattern)):
            os.remove(path)
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        handle.write("-DFUNCTIONAL\n-DUNIT_DELAY=\n")
        if arguments.netlist:
            handle.write("-DNETLIST\n")
        for path in sources:
            handle.write(os.path.abspath(path) + "\n")


# ----------------------------------------------------------------------------
# Logs
# ----------------------------------------------------------------------------
def read_run(out, run):
    """Counts by port and the reasons for failing, of one run."""
    log = os.path.join(out, f"{run}.log")
    try:
        lines = [line.rstrip() for line in open(log)]
        status = int(open(os.path.join(out, f"{run}.status")).read().strip())
    except (OSError, ValueError) as error:
        return None, [f"no simulation result: {error}"]

    # The counts are printed after the bench's verdict, as the bench ends
    # the run itself
    problems = [line.strip() for line in lines if "BENCH FAIL" in line]
    if status != 0:
        problems.append(f"the simulation ended with status {status}, see {os.path.join(out, run)}.err")
    if "BENCH PASS" not in lines:
        problems.append(f"no BENCH PASS line, see {log}")

    counts, events = {}, []
    for line in lines:
        if line.startswith("sram event "):
            match = EVENT_LINE.match(line)
            if match is None:
                problems.append(f"unparsed line: {line}")
                continue
            macro, port, kind, count, time, cycle, value = match.groups()
            events.append({"macro": macro, "port": int(port), "kind": kind, "count": int(count),
                           "time": float(time), "cycle": int(cycle), "value": value})
            continue
        if not line.startswith("sram port "):
            continue
        match = PORT_LINE.match(line)
        if match is None:
            problems.append(f"unparsed line: {line}")
            continue
        values = dict(zip(FIELDS, (int(value) for value in match.groups()[2:])))
        values["reads"] = values["accesses"] - values["writes"]
        values["events"] = {}
        counts[(match.group(1), int(match.group(2)))] = values
    missing = [f"{macro} {port}" for macro, port in PORTS if (macro, port) not in counts]
    if missing:
        problems.append(f"no counts for {len(missing)} ports, first {missing[0]}")
        return None, problems
    for event in events:
        key = (event["macro"], event["port"])
        if key not in counts:
            problems.append(f"event for an unknown port {event['macro']} {event['port']}")
            continue
        counts[key]["events"][event["kind"]] = event
    for (macro, port), values in counts.items():
        parts = ("accesses", "shared", "idle", "unknown")
        if sum(values[part] for part in parts) != values["edges"]:
            problems.append(f"{macro} {port}: counts do not add up to the edges")
    return counts, problems


def print_table(run, counts, gated=None):
    header = f"{'macro':<28}{'port':>5}{'edges':>10}{'accesses':>10}{'reads':>9}{'writes':>9}" \
             f"{'at write':>9}{'stray':>7}{'unknown':>9}{'selected':>10}{'share':>8}"
    if gated is not None:
        header += f"{'gated':>7}"
    print(f"run {run}")
    print(header)
    for macro, port in PORTS:
        values = counts[(macro, port)]
        share = f"{100.0 * values['accesses'] / values['edges']:.1f}%" if values["edges"] else "-"
        line = f"{macro:<28}{port:>5}{values['edges']:>10}{values['accesses']:>10}{values['reads']:>9}" \
               f"{values['writes']:>9}{values['shared']:>9}" \
               f"{values['idle'] + values['unknown']:>7}{values['unknown']:>9}{values['selected']:>10}{share:>8}"
        if gated is not None:
            line += f"{'yes' if gated[(macro, port)] else 'no':>7}"
        print(line)
    print()


def write_json(path, label, results):
    runs = {}
    for run, (counts, problems) in results.items():
        ports = []
        for macro, port in PORTS:
            if counts:
                ports.append({"macro": macro, "port": port, **counts[(macro, port)]})
        runs[run] = {"result": "FAIL" if problems else "pass", "problems": problems, "ports": ports}
    with open(path, "w") as handle:
        json.dump({"design": label, "runs": runs}, handle, indent=1)


def table(arguments):
    print(f"SRAM port clock edges and accesses, on {arguments.label}")
    print()
    results = {run: read_run(arguments.out, run) for run in arguments.runs}
    failed = []
    for run, (counts, problems) in results.items():
        if counts:
            print_table(run, counts)
        for problem in problems[:4]:
            print(f"    {problem}")
        if problems:
            failed.append(run)
    write_json(arguments.json, arguments.label, results)
    print(f"counts written to {arguments.json}")
    passed = len(arguments.runs) - len(failed)
    print(f"{'FAIL' if failed else 'PASS'}  sram clock counts  {passed} of {len(arguments.runs)} runs counted"
          + (f", failing: {' '.join(failed)}" if failed else ""))
    sys.exit(1 if failed else 0)


# ----------------------------------------------------------------------------
# Port gates in the netlist
# ----------------------------------------------------------------------------
def port_gates(path, liberty):
    """For each port, whether its clock pin is driven by its own gate's
    inverter, seen through plain buffers that the tree builder may add."""
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import netlist

    cells = netlist.read_liberty(liberty)
    design = netlist.Netlist(path, cells)
    gated, problems = {}, []
    for macro, port in PORTS:
        instance = f"{macro}.u_macro"
        if instance not in design.instances:
            problems.append(f"{macro} {port}  no macro instance {instance} in the netlist")
            gated[(macro, port)] = False
            continue
        net = design.net_of.get((instance, f"clk{port}"))
        driver = design.driver.get(net) if net else None
        for _ in range(64):
            if driver is None or driver[0] in ("PORT", "ASSIGN"):
                break
            cell = design.cell(driver[0])
            inputs = cell.inputs() if cell else []
            function = cell.functions.get(driver[1], "").replace(" ", "").strip('"()') if cell else ""
            if len(inputs) != 1 or function != inputs[0]:
                break
            driver = design.driver.get(design.net_of.get((driver[0], inputs[0])))
        if net is None:
            problems.append(f"{macro} {port}  the macro has no clk{port} pin in the netlist")
        gated[(macro, port)] = driver is not None and driver[0] == f"{macro}.u_gate{port}.u_cell"
    return gated, problems


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
def first(event):
    if event is None:
        return "first edge not logged"
    return f"first at cycle {event['cycle']} ({event['time']:.3f} ns)"


def port_failures(macro, port, values, run):
    """FAIL lines of one port in one run."""
    lines = []
    events = values["events"]
    name = f"sram port {macro} {port}"
    stray = values["idle"] + values["unknown"]
    if stray:
        lines.append(f"{name}  {stray} edges without access or port 0 write in run {run} "
                     f"({values['edges']} edges, {values['accesses']} accesses, {values['unknown']} with "
                     f"the select unknown), {first(events.get('stray'))}")
    if "held-write" in events:
        event = events["held-write"]
        lines.append(f"{name}  write into a held row: {event['count']} writes while csb1_reg was on "
                     f"and port 1 took no edge in run {run}, {first(event)}")
    if "unsure-write" in events:
        event = events["unsure-write"]
        lines.append(f"{name}  write beside an unknown read select: {event['count']} writes while csb1_reg was "
                     f"{event['value']} and port 1 took no edge in run {run}, {first(event)}")
    if values["releases"] == 0:
        lines.append(f"{name}  no release of the unit's reset seen in run {run}")
    if macro in WRITE_ONLY and port == 0 and values["reads"]:
        lines.append(f"{name}  {values['reads']} accesses without a write on a write-only port in run {run}, "
                     f"{first(events.get('read'))}")
    if values["edges"] == 0 and values["selected"] > 0:
        lines.append(f"{name}  no clock edge in run {run} while selected in {values['selected']} cycles")
    return lines


def judge(arguments):
    print(f"SRAM port clock edges against accesses, on {arguments.label}")
    print()
    gated, netlist_problems = None, []
    if arguments.netlist and not arguments.liberty:
        print("FAIL  sram clocks  no Liberty files given to trace the netlist's port gates")
        sys.exit(1)
    if arguments.netlist:
        try:
            gated, netlist_problems = port_gates(arguments.netlist, arguments.liberty)
        except (OSError, ValueError) as error:
            print(f"FAIL  sram clocks  netlist not read: {error}")
            sys.exit(1)
    else:
        print("note  RTL: the port gates are taken from the source, not traced")
        print()
    for problem in netlist_problems:
        print(f"FAIL  sram port {problem}")

    results = {run: read_run(arguments.out, run) for run in arguments.runs}
    failed = bool(netlist_problems)
    for run, (counts, problems) in results.items():
        if counts:
            print_table(run, counts, gated)
        for problem in problems[:4]:
            print(f"FAIL  run {run}  {problem}")
        failed = failed or bool(problems)
        if not counts:
            continue
        for macro, port in PORTS:
            lines = port_failures(macro, port, counts[(macro, port)], run)
            if gated is not None and not gated[(macro, port)]:
                lines.insert(0, f"sram port {macro} {port}  not gated: its clock pin is not driven by "
                                f"{macro}.u_gate{port}.u_cell")
            for line in lines:
                print(f"FAIL  {line}")
            failed = failed or bool(lines)
    if arguments.json:
        write_json(arguments.json, arguments.label, results)
    gated_text = f"{sum(gated.values())} of {len(PORTS)} ports gated" if gated is not None else "RTL"
    print(f"{'FAIL' if failed else 'PASS'}  sram clocks  {gated_text}, runs {' '.join(arguments.runs)}")
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser(description="SRAM port clock edges and accesses over bench runs.")
    commands = parser.add_subparsers(dest="command", required=True)
    files = commands.add_parser("files", help="write the source list")
    files.add_argument("--models", nargs="+", required=True)
    design = files.add_mutually_exclusive_group(required=True)
    design.add_argument("--netlist")
    design.add_argument("--rtl", nargs="+")
    files.add_argument("--bench", nargs="+", required=True, help="bench files, the SRAM clock top last")
    files.add_argument("--out", required=True)
    counts = commands.add_parser("table", help="print and write the counts of the runs")
    counts.add_argument("--out", required=True)
    counts.add_argument("--runs", nargs="+", required=True)
    counts.add_argument("--json", required=True)
    counts.add_argument("--label", default="RTL")
    verdict = commands.add_parser("judge", help="fail any port clocked outside its accesses and, on a read "
                                  "port, port 0's writes, or a write into a held read row")
    verdict.add_argument("--out", required=True)
    verdict.add_argument("--runs", nargs="+", required=True)
    verdict.add_argument("--netlist", help="the netlist simulated, whose port gates are traced; none for RTL")
    verdict.add_argument("--liberty", nargs="+")
    verdict.add_argument("--json")
    verdict.add_argument("--label", default="netlist")
    arguments = parser.parse_args()
    {"files": write_files, "table": table, "judge": judge}[arguments.command](arguments)


if __name__ == "__main__":
    main()
