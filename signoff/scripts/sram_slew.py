#!/usr/bin/env python3
# ============================================================================
# sram_slew.py    SRAM input slew against the run-time views
# ============================================================================

import argparse
import os
import re
import sys

from timing_session import Corner, Result, inputs_missing, judge_parasitics, read_session, run_sessions

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "sram_slew.tcl")


def read_view(path):
    """Cell-level pin and bus groups of a Liberty view: {cell: {name: attributes}}."""
    group = re.compile(r"^\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;")
    cells = {}
    stack = []
    with open(path) as handle:
        for line in handle:
            opened = group.match(line)
            if opened:
                kind, name = opened.groups()
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cells[name] = {}
                elif kind in ("pin", "bus") and len(stack) == 3 and stack[1][0] == "cell":
                    cells[stack[1][1]][name] = {}
                line = line[opened.end():]
            else:
                value = attribute.match(line)
                if value and len(stack) == 3 and stack[1][0] == "cell" and stack[2][0] in ("pin", "bus"):
                    cells[stack[1][1]][stack[2][1]][value.group(1)] = value.group(2).strip()
            for _ in range(line.count("}") - line.count("{")):
                if not stack:
                    raise ValueError(f"{path}: unbalanced braces")
                stack.pop()
    if stack:
        raise ValueError(f"{path}: cut short")
    if not cells:
        raise ValueError(f"{path}: no cell")
    return cells


def judge_corner(corner, records, views, result):
    over = {}
    problems = []
    checked = clocks = 0
    worst = None
    for pin, master, lib_pin, slew, _ in records["sram_input"]:
        view = views.get(master)
        if view is None:
            problems.append(f"{pin}: no view of {master}")
            continue
        group = view.get(re.sub(r"\[\d+\]$", "", lib_pin))
        if group is None or group.get("direction") != "input":
            problems.append(f"{pin}: no input {lib_pin} in the view of {master}")
            continue
        if group.get("clock") == "true":
            clocks += 1
            continue
        if "max_transition" not in group:
            problems.append(f"{pin}: the view sets no max_transition")
            continue
        if slew == "none":
            problems.append(f"{pin}: no slew")
            continue
        checked += 1
        limit, value = float(group["max_transition"]), float(slew)
        if worst is None or value - limit > worst[0] - worst[1]:
            worst = (value, limit, pin)
        if value > limit:
            instance, _ = pin.rsplit("/", 1)
            over.setdefault((instance, re.sub(r"\[\d+\]$", "", lib_pin), limit), []).append((value, pin))

    total = {}
    for pin, _, lib_pin, _, _ in records["sram_input"]:
        key = (pin.rsplit("/", 1)[0], re.sub(r"\[\d+\]$", "", lib_pin))
        total[key] = total.get(key, 0) + 1
    for (instance, name, limit), pins in sorted(over.items()):
        value, pin = max(pins)
        print(f"      over  {corner.name}  {instance:<36}  {name:<6}  {len(pins):>3} of {total[(instance, name)]:<3}"
              f"  worst {value:.3f} ns at {pin.rsplit('/', 1)[1]:<10}  limit {limit:.3f} ns")
    for problem in problems:
        print(f"      {problem}")
    count = sum(len(pins) for pins in over.values())
    detail = (f"{checked} inputs checked, {clocks} clock pins left out, {count} over the view's limit, "
              f"{len(problems)} not measured")
    if worst:
        detail += f"; worst {worst[0]:.3f} ns at {worst[2]} (limit {worst[1]:.3f} ns)"
    result.report(checked > 0 and not over and not problems, f"{corner.name} SRAM input slew", detail)


def main():
    parser = argparse.ArgumentParser(description="Slew at every SRAM input but the clocks against its view.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--views", nargs="+", required=True, help="run-time SRAM views")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--cell-libs", nargs="+", required=True, help="one for each corner")
    parser.add_argument("--spefs", nargs="+", required=True, help="one for each corner, or 'estimate'")
    parser.add_argument("--timer", default="openroad -no_init", help="timing tool command")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    result = Result()
    if not len(arguments.corners) == len(arguments.cell_libs) == len(arguments.spefs):
        result.report(False, "inputs", "a cell library and a SPEF file are needed for each corner")
        sys.exit(1)
    corners = [Corner(name, [library] + arguments.views, spef)
               for name, library, spef in zip(arguments.corners, arguments.cell_libs, arguments.spefs)]
    missing = inputs_missing(arguments, corners)
    if missing:
        result.report(False, "inputs", "missing " + ", ".join(missing))
        sys.exit(1)

    views = {}
    try:
        for path in arguments.views:
            views.update(read_view(path))
    except (OSError, ValueError) as error:
        result.report(False, "views", str(error))
        sys.exit(1)
    for path in arguments.views:
        print(f"view {path}")
    for corner in corners:
        print(f"{corner.name}: parasitics "
              f"{'estimated from the placement' if corner.spef == 'estimate' else 'from ' + corner.spef}")
    print(f"layout {arguments.def_file}")
    print()

    for corner, out, log, status, seconds in run_sessions(SCRIPT, corners, arguments, "slew"):
        try:
            if status != 0:
                raise ValueError(f"session ended with {status}, see {log}")
            records = read_session(out, ("sram_input",))
        except (OSError, ValueError) as error:
            result.report(False, f"{corner.name} timing session", str(error))
            continue
        print(f"{corner.name}: session {seconds:.0f} s")
        judge_parasitics(corner, records, result, {"sram_input": "SRAM input parasitics"})
        judge_corner(corner, records, views, result)
        print()

    print(f"{'FAIL' if result.failures else 'PASS'}  SRAM input slew  {result.failures} of the limits missed")
    sys.exit(1 if result.failures else 0)


if __name__ == "__main__":
    main()
