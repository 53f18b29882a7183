#!/usr/bin/env python3
# ============================================================================
# clock_pin_slew.py    Clock-pin slew at the typical corner, in each mode
# ============================================================================
# The slew at every clock pin of a register, latch or SRAM, read by the
# timer on the final layout with extracted parasitics, against the bar for
# clock pins at the typical corner. The other input pins of the clock
# network (buffers, inverters, gates and muxes) are listed, without a limit.

import argparse
import os
import re
import statistics
import sys

from timing_session import Corner, Result, inputs_missing, judge_parasitics, read_session, run_sessions

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_pin_slew.tcl")
KINDS = ("pin", "network")

# Bar for the slew at a clock pin at the typical corner, ns
CLOCK_PIN_SLEW_MAX = 0.150

# A spare register's clock pin is tied low by its group's tie cell
SPARE_CLOCK_PIN = re.compile(r"spare_g\d+_\w+/CLK$")


class Session(Corner):
    """One corner in one mode, with that mode's constraints."""

    def __init__(self, corner, mode, libs, spef, sdc):
        super().__init__(f"{mode}_{corner}", libs, spef)
        self.mode = mode
        self.sdc = sdc


def judge_session(session, records, result):
    """Prints the session's table and limit, and returns its worst pin."""
    groups = {}
    unmeasured = []
    unclocked = []
    spares = 0
    worst = None
    over = []
    for kind, pin, master, clocks, slew, net in records["pin"]:
        if not clocks:
            if SPARE_CLOCK_PIN.search(pin):
                spares += 1
            else:
                unclocked.append(pin)
            continue
        if slew == "none":
            unmeasured.append(pin)
            continue
        value = float(slew)
        kind = "SRAM" if master.startswith("sky130_sram_") else kind
        groups.setdefault((clocks, kind), []).append((value, pin))
        if worst is None or value > worst[0]:
            worst = (value, pin, master)
        if value > CLOCK_PIN_SLEW_MAX:
            over.append((value, pin, net))

    print(f"Clock-pin slew, {session.mode} mode at {session.spef_corner}: larger of rise and fall, ns")
    print(f"{'clock':<18}{'pins':<10}{'count':>7}{'min':>9}{'mean':>9}{'max':>9}  worst pin")
    for (clocks, kind), entries in sorted(groups.items()):
        values = [value for value, _ in entries]
        high, pin = max(entries)
        print(f"{clocks:<18}{kind:<10}{len(entries):>7}{min(values):>9.4f}{statistics.fmean(values):>9.4f}"
              f"{high:>9.4f}  {pin}")
    network = [(float(slew), pin, master) for pin, master, slew in records["network"] if slew != "none"]
    network_unmeasured = [pin for pin, _, slew in records["network"] if slew == "none"]
    if network:
        high, pin, master = max(network)
        print(f"note  {session.name} clock network: {len(network)} other input pins, largest slew {high:.4f} ns "
              f"at {pin} ({master}); no limit is applied to them here"
              + (f"; {len(network_unmeasured)} without a slew" if network_unmeasured else ""))
    for value, pin, net in sorted(over, reverse=True):
        print(f"      over  {session.name}  {pin}  {value:.4f} ns  on {net}")
    print()

    measured = sum(len(entries) for entries in groups.values())
    detail = (f"{measured} clock pins, {len(over)} over the limit, {len(unmeasured)} without a slew, "
              f"{len(unclocked)} without a clock, {spares} spare register pins tied low by their group")
    if worst:
        detail += f"; largest {worst[0]:.4f} ns at {worst[1]} ({worst[2]}), limit {CLOCK_PIN_SLEW_MAX:.3f} ns"
    problems = unmeasured[:3] + unclocked[:3]
    if problems:
        detail += ": " + ", ".join(problems)
    passed = measured > 0 and not over and not unmeasured and not unclocked
    result.report(passed, f"{session.name} clock-pin slew", detail)
    return worst


def main():
    parser = argparse.ArgumentParser(description="Slew at every clock pin at the typical corner, in each mode.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True, help="MODE=SDC, one for each mode")
    parser.add_argument("--libs", nargs="+", required=True, help="the typical corner's views")
    parser.add_argument("--spef", required=True, help="the typical corner's SPEF file, or 'estimate'")
    parser.add_argument("--corner", default="tt_025C_1v80")
    parser.add_argument("--timer", default="openroad -no_init", help="timing tool command")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    result = Result()
    sessions = []
    for entry in arguments.modes:
        mode, _, sdc = entry.partition("=")
        if not mode or not sdc:
            result.report(False, "inputs", f"'{entry}' is not MODE=SDC")
            sys.exit(1)
        sessions.append(Session(arguments.corner, mode, arguments.libs, arguments.spef, sdc.split(",")))
        sessions[-1].spef_corner = arguments.corner
    arguments.sdc = sorted({path for session in sessions for path in session.sdc})
    missing = inputs_missing(arguments, sessions)
    if missing:
        result.report(False, "inputs", "missing " + ", ".join(missing))
        sys.exit(1)
    print(f"{arguments.corner}: parasitics "
          f"{'estimated from the placement' if arguments.spef == 'estimate' else 'from ' + arguments.spef}")
    print(f"layout {arguments.def_file}")
    print()

    for session, out, log, status, seconds in run_sessions(SCRIPT, sessions, arguments, "slew"):
        try:
            if status != 0:
                raise ValueError(f"session ended with {status}, see {log}")
            records = read_session(out, KINDS)
        except (OSError, ValueError) as error:
            result.report(False, f"{session.name} timing session", str(error))
            continue
        print(f"{session.name}: session {seconds:.0f} s, constraints {' '.join(session.sdc)}")
        judge_parasitics(session, records, result, {"clock": "clock pin parasitics"})
        print()
        judge_session(session, records, result)

    print(f"{'FAIL' if result.failures else 'PASS'}  clock-pin slew  {result.failures} of the limits missed")
    sys.exit(1 if result.failures else 0)


if __name__ == "__main__":
    main()
