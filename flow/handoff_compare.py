#!/usr/bin/env python3
# ============================================================================
# handoff_compare.py    Timing models against flat timing at the ports
# ============================================================================

import argparse
import fnmatch
import math
import os
import re
import sys
import textwrap
import time

from handoff_check import Failure, read_ports, run_session, write_wrapper
from handoff_notes import file_hash, table

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_compare.tcl")

# The resets are bounded with set_max_delay -ignore_clock_latency, which a
# model cannot hold, so their model checks include the clock latency. They
# are listed on their own and left out of the tolerance.
RESET_PORTS = "rst_*"

# The wrapper holds only the block's ports, so a constraint on the block's
# own pins, cells or nets is left out of the model session. The model was
# written under it and carries its effect.
INTERNAL_OBJECTS = ("get_pins", "get_cells", "get_nets", "all_registers")

GROUPS = [("input", "setup"), ("input", "hold"), ("output", "setup"), ("output", "hold")]
CHECKS = ("setup", "hold")
SHORT  = {"input": "in", "output": "out"}


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
def run_side(arguments, corner, side, environment):
    """Facts of one timer session and its run time in seconds."""
    lines = [f"set ::env({name}) {{{value}}}" for name, value in environment.items()]
    lines.append(f"source {{{SCRIPT}}}")
    command = [arguments.sta, "-threads", str(arguments.threads), "-no_init", "-no_splash", "-exit"]
    start = time.time()
    facts = run_session(command, "\n".join(lines), arguments.work, f"{side}_{corner}", [])
    return facts, time.time() - start


def read_slacks(facts, name, ports, latches=None):
    """Setup and hold slack of every port but the clocks, None where untimed."""
    slacks = {}
    clocks = set()
    for fact in facts:
        if fact[0] == "clock" and len(fact) == 2:
            clocks.add(fact[1])
        elif fact[0] == "latch" and len(fact) == 6 and latches is not None:
            try:
                latches.append((fact[1], fact[2]) + tuple(float(value) for value in fact[3:]))
            except ValueError:
                raise Failure(f"{name}: unread line 'fact {' '.join(fact)}'")
        elif fact[0] == "port" and len(fact) == 5 and fact[1] not in slacks:
            values = [None if value == "none" else float(value) for value in fact[3:]]
            if any(value is not None and not math.isfinite(value) for value in values):
                raise Failure(f"{name}: port {fact[1]} has slack {' '.join(fact[3:])}")
            slacks[fact[1]] = (fact[2], values)
        elif fact[0] not in ("model", "end"):
            raise Failure(f"{name}: unread line 'fact {' '.join(fact)}'")

    reported = set(slacks) | clocks
    missing = sorted(set(ports) - reported)
    unknown = sorted(reported - set(ports))
    if missing or unknown:
        raise Failure(f"{name}: ports differ from the netlist's at {' '.join((missing + unknown)[:5])}")
    for port, (direction, _values) in slacks.items():
        if direction != ports[port]:
            raise Failure(f"{name}: port {port} is {direction}, in the netlist {ports[port]}")
    if not clocks:
        raise Failure(f"{name}: no clock pin found")
    return slacks, clocks


def wrapper_sdc(source, output):
    """Lines that name internal objects, and a copy without them if any."""
    with open(source) as handle:
        lines = handle.read().replace("\\\n", " ").splitlines()
    dropped = [line.strip() for line in lines
               if not line.lstrip().startswith("#") and any(name in line for name in INTERNAL_OBJECTS)]
    if dropped:
        with open(output, "w") as handle:
            handle.write("\n".join(line for line in lines if line.strip() not in dropped) + "\n")
    return dropped


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def buses(names):
    """Port bits folded into bus ranges where the bits are contiguous."""
    bits = {}
    folded = []
    for name in names:
        match = re.match(r"(.+)\[(\d+)\]$", name)
        if match:
            bits.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            folded.append(name)
    for base, indexes in bits.items():
        indexes.sort()
        if len(indexes) > 1 and indexes == list(range(indexes[0], indexes[-1] + 1)):
            folded.append(f"{base}[{indexes[-1]}:{indexes[0]}]")
        else:
            folded += [f"{base}[{index}]" for index in indexes]
    return sorted(folded)


def nanoseconds(value):
    return "-" if value is None else f"{value / 1000:+.3f}"


def picoseconds(value):
    return "-" if value is None else f"{round(value, 1) + 0.0:+.1f}"


def compare_corner(corner, flat, model, tolerance):
    """Records of every port check and the failures among them."""
    compared = {group: [] for group in GROUPS}
    resets = []
    untimed = {}
    failures = []
    for port in sorted(flat):
        direction = flat[port][0]
        for index, check in enumerate(CHECKS):
            flat_slack, model_slack = flat[port][1][index], model[port][1][index]
            if flat_slack is None and model_slack is None:
                untimed.setdefault(check, []).append(port)
                continue
            if flat_slack is None or model_slack is None:
                side = "flat timing" if model_slack is None else "model"
                failures.append(f"{corner} {port} has a {check} slack in the {side} only")
                continue
            record = (port, check, flat_slack, model_slack, model_slack - flat_slack)
            if fnmatch.fnmatchcase(port, RESET_PORTS):
                resets.append(record)
                continue
            compared[(direction, check)].append(record)
            if abs(record[4]) > tolerance:
                failures.append(f"{corner} {direction}s, {check}: {port} differs by {record[4]:+.1f} ps, "
                                f"over the {tolerance:g} ps tolerance")
    for (direction, check), records in compared.items():
        if not records:
            failures.append(f"{corner}: no {direction} has a {check} slack in both timings")
    return compared, resets, untimed, failures


def summary_rows(corner, compared):
    rows = []
    for (direction, check), records in compared.items():
        if not records:
            rows.append([corner, f"{direction}s, {check}", "0", "-", "-", "-", "-", "-"])
            continue
        differences = [record[4] for record in records]
        largest = max(records, key=lambda record: abs(record[4]))
        rows.append([corner, f"{direction}s, {check}", str(len(records)),
                     nanoseconds(min(record[2] for record in records)),
                     nanoseconds(min(record[3] for record in records)),
                     f"{picoseconds(min(differences))} to {picoseconds(max(differences))}", largest[0],
                     picoseconds(largest[4])])
    return rows


def paragraph(text):
    return textwrap.wrap(text, 96) + [""]


def write_report(path, arguments, inputs, dropped, results, borrowing, sessions, failures):
    title = f"{arguments.top} timing models against flat timing"
    lines = [title, "=" * len(title), ""]
    lines += paragraph(f"Mode {arguments.mode}. Every corner was timed in two sessions with only its own "
                       "libraries loaded. The flat session reads the netlist, the SPEF of the corner and the "
                       "integration constraints. The model session reads the timing model in a wrapper with the "
                       "same constraints and derates the model's cell delays by 0.95 early and 1.05 late. Each "
                       "figure is the worst slack of a port, and a difference is model minus flat. Clock pins "
                       f"are left out. Every port but the resets must agree within {arguments.tolerance:g} ps.")

    lines += ["Inputs", "------", ""] + paragraph("The files compared are given below.")
    lines += table([["File", "sha256"]] + [[path, file_hash(path)] for path in inputs]) + [""]
    if dropped:
        lines += paragraph("The model session leaves out the constraints below, which name the block's own pins, "
                           "cells or nets. The model was written under them.")
        lines += [f"    {line}" for line in dropped] + [""]

    lines += ["Port groups", "-----------", ""]
    lines += paragraph("The table below gives the worst slack of each port group and the range of the "
                       "differences, with the port of the largest one.")
    rows = [["Corner", "Ports", "Count", "Flat (ns)", "Model (ns)", "Model - flat (ps)", "Largest at", "(ps)"]]
    for corner, (compared, _resets, _untimed, _flat, _model) in results.items():
        rows += summary_rows(corner, compared)
    lines += table(rows) + [""]

    lines += ["Latches", "-------", ""]
    lines += paragraph("An input that reaches a latch while it is open borrows time, and the timer gives it "
                       "a setup slack of 0 there. Its flat figure at the latch is the borrow still allowed or "
                       "the worst slack of the paths that the latch passes it on to, whichever is less, and "
                       "the port's setup figure is the least of that and its other ends.")
    rows = [["Corner", "Port", "Latch pin", "Borrow (ns)", "Borrow left (ns)", "Passed on (ns)", "Margin (ns)"]]
    for corner, latches in borrowing.items():
        rows += [[corner, port, pin, f"{borrow / 1000:.3f}", nanoseconds(left), nanoseconds(passed),
                  nanoseconds(min(left, passed))] for port, pin, borrow, left, passed in latches]
    lines += (table(rows) if len(rows) > 1 else ["No input borrows at a latch."]) + [""]

    lines += ["Resets", "------", ""]
    lines += paragraph("The reset checks below are left out of the tolerance. Their model figures include the "
                       "capture clock's latency.")
    rows = [["Corner", "Port", "Check", "Flat (ns)", "Model (ns)", "Model - flat (ps)"]]
    for corner, (_compared, resets, _untimed, _flat, _model) in results.items():
        rows += [[corner, port, check, nanoseconds(flat), nanoseconds(model), picoseconds(difference)]
                 for port, check, flat, model, difference in resets]
    lines += (table(rows) if len(rows) > 1 else ["No reset port is timed."]) + [""]

    lines += ["Untimed ports", "-------------", ""]
    lines += paragraph("The ports below have no slack in either timing, because of case analysis, a false "
                       "path or a constant.")
    rows = [["Corner", "Check", "Ports"]]
    for corner, (_compared, _resets, untimed, _flat, _model) in results.items():
        rows += [[corner, check, " ".join(buses(ports))] for check, ports in untimed.items()]
    lines += (table(rows) if len(rows) > 1 else ["Every port is timed."]) + [""]

    lines += ["Sessions", "--------", ""] + paragraph("The timer sessions took the times below.")
    lines += table([["Session", "Log", "Time (s)"]] +
                   [[name, log, f"{seconds:.0f}"] for name, log, seconds in sessions]) + [""]

    lines += ["Result", "------", ""]
    if failures:
        lines += [f"{len(failures)} failures:", ""] + [f"    {failure}" for failure in failures] + [""]
    else:
        lines += paragraph("Every port agrees within the tolerance, and every port timed on one side is timed "
                           "on the other.")

    lines += ["Ports", "-----", "", "Every port timed in either session is listed below.", ""]
    rows = [["Corner", "Port", "Dir", "Setup flat", "Setup model", "Diff (ps)", "Hold flat", "Hold model",
             "Diff (ps)"]]
    for corner, (_compared, _resets, _untimed, flat, model) in results.items():
        for port in sorted(flat):
            values = flat[port][1] + model[port][1]
            if all(value is None for value in values):
                continue
            differences = [None if flat_slack is None or model_slack is None else model_slack - flat_slack
                           for flat_slack, model_slack in zip(flat[port][1], model[port][1])]
            rows.append([corner, port, SHORT.get(flat[port][0], flat[port][0]),
                         nanoseconds(values[0]), nanoseconds(values[2]), picoseconds(differences[0]),
                         nanoseconds(values[1]), nanoseconds(values[3]), picoseconds(differences[1])])
    lines += table(rows) + [""]

    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def compare(arguments):
    os.makedirs(arguments.work, exist_ok=True)
    ports = read_ports(arguments.netlist, arguments.top)
    wrapper = os.path.join(arguments.work, "wrapper.v")
    write_wrapper(arguments.netlist, arguments.top, wrapper)

    model_sdc = os.path.join(arguments.work, f"wrapper_{arguments.mode}.sdc")
    dropped = wrapper_sdc(arguments.sdc, model_sdc)
    if not dropped:
        model_sdc = arguments.sdc

    inputs = [arguments.netlist, arguments.sdc]
    results = {}
    borrowing = {}
    sessions = []
    failures = []
    for corner, spef, *libs in arguments.corner:
        library = f"{arguments.top}_{arguments.mode}_{corner}"
        model = os.path.join(arguments.models, f"{library}.lib")
        inputs += [spef, model]
        missing = [path for path in [spef, model] + libs if not os.path.isfile(path)]
        if missing:
            raise Failure(f"missing {' '.join(missing)}")
        common = {"DESIGN": arguments.top, "LIB_FILES": " ".join(libs)}

        facts, seconds = run_side(arguments, corner, "flat", dict(common, COMPARE_SIDE="flat", VIEW_SDC=arguments.sdc,
                                                                  VIEW_NETLIST=arguments.netlist, VIEW_SPEF=spef))
        sessions.append((f"flat {corner}", f"flat_{corner}.log", seconds))
        latches = []
        flat, flat_clocks = read_slacks(facts, f"flat {corner}", ports, latches)

        facts, seconds = run_side(arguments, corner, "model", dict(common, COMPARE_SIDE="model", VIEW_SDC=model_sdc,
                                                                   VIEW_MODEL=model, COMPARE_WRAPPER=wrapper))
        sessions.append((f"model {corner}", f"model_{corner}.log", seconds))
        linked = next((fact[1:] for fact in facts if fact[0] == "model"), [])
        if linked != [f"{library}/{arguments.top}", arguments.top]:
            raise Failure(f"model {corner}: the wrapper links {' '.join(linked) or 'nothing'}, "
                          f"expected {library}/{arguments.top}")
        model_slacks, model_clocks = read_slacks(facts, f"model {corner}", ports)
        if flat_clocks != model_clocks:
            raise Failure(f"{corner}: clock pins {sorted(flat_clocks)} flat, {sorted(model_clocks)} in the model")

        compared, resets, untimed, corner_failures = compare_corner(corner, flat, model_slacks, arguments.tolerance)
        results[corner] = (compared, resets, untimed, flat, model_slacks)
        borrowing[corner] = latches
        failures += corner_failures

        for row in summary_rows(corner, compared):
            print(f"       {row[0]}  {row[1]:15s} {row[2]:>4s} ports, worst {row[3]} ns flat, {row[4]} ns model, "
                  f"model - flat {row[5]} ps")
        for port, pin, borrow, left, passed in latches:
            print(f"       {corner}  {port} borrows {borrow / 1000:.3f} ns at {pin}, margin "
                  f"{min(left, passed) / 1000:+.3f} ns (borrow left {left / 1000:+.3f}, passed on {passed / 1000:+.3f})")
        for port, check, flat_slack, model_slack, difference in resets:
            print(f"       {corner}  {port} {check} {flat_slack / 1000:+.3f} ns flat, "
                  f"{model_slack / 1000:+.3f} ns model (reset, not held to the tolerance)")

    report = os.path.join(arguments.work, "compare.txt")
    write_report(report, arguments, inputs, dropped, results, borrowing, sessions, failures)
    if failures:
        more = f" (and {len(failures) - 1} more, {report})" if len(failures) > 1 else f" ({report})"
        raise Failure(failures[0] + more)
    total = sum(seconds for _name, _log, seconds in sessions)
    return (f"{arguments.mode} models at {', '.join(results)} within {arguments.tolerance:g} ps of flat timing, "
            f"{total:.0f} s ({report})")


# ----------------------------------------------------------------------------
# Broken model
# ----------------------------------------------------------------------------
def group_end(text, start):
    """Index just past the brace that closes the group opened after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    raise Failure("unbalanced braces")


def shift_values(match, offset):
    numbers = re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group(0)) + offset:.5f}",
                     match.group(2))
    return match.group(1) + numbers + match.group(3)


TIMING_GROUP = re.compile(r"^\s*timing\s*\(\s*\)\s*\{", re.M)


def break_arc(arguments):
    """Adds a fixed time to every clock-to-output or setup table of one pin and clock."""
    with open(arguments.source) as handle:
        text = handle.read()
    pin = re.search(rf'^\s*pin\s*\("?{re.escape(arguments.pin)}"?\)\s*\{{', text, re.M)
    if pin is None:
        raise Failure(f"{arguments.source} has no pin {arguments.pin}")
    pin_end = group_end(text, pin.start())

    pieces = []
    position = pin.start()
    tables = 0
    for timing in TIMING_GROUP.finditer(text, pin.start(), pin_end):
        end = group_end(text, timing.start())
        group = text[timing.start():end]
        kind = re.search(r"timing_type\s*:\s*(rising_edge|falling_edge|setup_rising|setup_falling)\b", group)
        if re.search(rf'related_pin\s*:\s*"{re.escape(arguments.related)}"', group) and kind:
            table = "cell" if kind.group(1).endswith("edge") else "constraint"
            pattern = (r"(cell_(?:rise|fall)" if table == "cell" else r"((?:rise|fall)_constraint") + \
                r"\s*\([^)]*\)\s*\{\s*values\s*\()([^)]*)(\))"
            group, count = re.subn(pattern, lambda match: shift_values(match, arguments.add), group)
            tables += count
        pieces += [text[position:timing.start()], group]
        position = end
    if tables == 0:
        raise Failure(f"pin {arguments.pin} has no delay or setup arc from {arguments.related}")

    with open(arguments.output, "w") as handle:
        handle.write(text[:pin.start()] + "".join(pieces) + text[position:])
    print(f"{arguments.pin}: {tables} delay or setup tables from {arguments.related} moved by {arguments.add:+g} ns")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Timing models against flat timing at the ports.")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("compare", help="port slacks of the models against the netlist and SPEF")
    check.add_argument("--top", default="aosta_tle")
    check.add_argument("--work", required=True, help="folder of the sessions, their logs and compare.txt")
    check.add_argument("--sta", default="sta")
    check.add_argument("--threads", type=int, default=4)
    check.add_argument("--netlist", required=True)
    check.add_argument("--sdc", required=True, help="integration constraints of the mode")
    check.add_argument("--mode", required=True)
    check.add_argument("--models", required=True, help="folder of the timing models")
    check.add_argument("--corner", nargs="+", action="append", required=True, metavar="NAME SPEF LIB",
                       help="corner name, its SPEF and its libraries")
    check.add_argument("--tolerance", type=float, required=True, help="largest difference, ps")

    broken = commands.add_parser("break", help="a copy of a model with one delay arc moved")
    broken.add_argument("source")
    broken.add_argument("output")
    broken.add_argument("--pin", required=True)
    broken.add_argument("--related", required=True)
    broken.add_argument("--add", type=float, required=True, help="ns")

    arguments = parser.parse_args()
    try:
        if arguments.command == "break":
            break_arc(arguments)
            return 0
        if any(len(corner) < 3 for corner in arguments.corner):
            raise Failure("every corner needs a name, a SPEF and at least one library")
        missing = [path for path in (arguments.netlist, arguments.sdc) if not os.path.isfile(path)]
        if missing:
            raise Failure(f"missing {' '.join(missing)}")
        summary = compare(arguments)
    except Failure as failure:
        print(f"FAIL  {arguments.command}  {failure}")
        return 1
    print(f"pass  compare  {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
