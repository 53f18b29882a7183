#!/usr/bin/env python3
# ============================================================================
# clock_tree.py    Clock insertion and skew per region, gate locations
# ============================================================================

import argparse
import json
import os
import re
import statistics
import sys

from timing_session import Corner, Result, inputs_missing, judge_parasitics, read_session, run_sessions

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_arrival.tcl")
REGIONS = ("sample", "correlator", "beam", "tracker", "ungated")
KINDS = ("clock", "latch", "clock_nets", "port_register", "sram_port", "capture", "port_gate", "trunk", "root")

# Region of each unit that holds SRAMs
SRAM_UNIT_REGION = {"u_buffer": "sample", "u_calibration": "correlator", "u_beam": "beam", "u_tracker": "tracker"}

# ----------------------------------------------------------------------------
# Limits of the specification, in ns and um
# ----------------------------------------------------------------------------
INSERTION_MAX   = 3.0
PORT_MAX        = 2.8
PORT_BELOW_MEAN = 0.5
SKEW_MAX        = {"clk_smp": 0.6, "clk_host": 0.5, "clk_ring": 0.5}
GATE_DISTANCE   = 100.0


def classify(source):
    gate = re.match(r"u_clocks\.u_gate_(\w+)\.", source)
    if gate:
        return "clk_smp", gate.group(1)
    mux = re.match(r"u_clocks\.u_mux_(\w+)\.", source)
    if mux:
        return f"clk_{mux.group(1)}", "ungated" if mux.group(1) == "smp" else f"clk_{mux.group(1)}"
    return None, source


def branch_name(source):
    """Region of a clk_smp source, or the other clock or the source itself."""
    clock, region = classify(source)
    if clock == "clk_smp":
        return region
    return clock or unescape(source)


def unescape(name):
    return name.replace("\\", "")


def latch_group(pin):
    if re.match(r"u_clocks\.u_gate_\w+\.u_latch/", pin):
        return "regional gates"
    if re.search(r"\.u_gate[01]\.u_latch/", pin):
        return "port gates"
    return "other latches"


def stats(values):
    if not values:
        return None
    return min(values), statistics.fmean(values), max(values)


def row(name, flops, srams, values):
    if not values:
        return f"{name:<18}{flops:>7}{srams:>11}{'-':>9}{'-':>9}{'-':>9}{'-':>9}"
    low, mean, high = stats(values)
    return f"{name:<18}{flops:>7}{srams:>11}{low:>9.3f}{mean:>9.3f}{high:>9.3f}{high - low:>9.3f}"


def summary(values, flops, srams):
    if not values:
        return None
    low, mean, high = stats(values)
    return {"flops": flops, "srams": srams, "min": low, "mean": mean, "max": high, "skew": high - low}


# ----------------------------------------------------------------------------
# Tables and limits
# ----------------------------------------------------------------------------
def judge_corner(corner, records, result):
    """Prints the corner's tables and limits, and returns its figures."""
    groups = {}
    clocks = {"clk_smp": [], "clk_host": [], "clk_ring": []}
    pins = {}
    untraced = []
    spares = 0
    for pin, master, _, _, source, tap, late, _, gate in records["clock"]:
        # A spare register's clock pin is tied low by its group's tie cell
        group = re.match(r"(spare_g\d+)_\w+/CLK$", pin)
        if group and source == f"{group.group(1)}_tie":
            spares += 1
            continue
        clock, region = classify(source)
        if clock is None or region not in REGIONS + ("clk_host", "clk_ring") or late == "none":
            untraced.append(f"{pin} ({source}, {late})")
            continue
        value = float(late)
        kind = "sram" if master.startswith("sky130_sram_") else "flop"
        groups.setdefault(region, {"flop": [], "sram": []})[kind].append(value)
        clocks[clock].append(value)
        pins[pin] = (clock, region, tap, value, kind, unescape(gate))
    arrival_of = {pin.rsplit("/", 1)[0]: entry for pin, entry in pins.items()}

    print(f"Clock arrival at {corner.name}: late rising edge, derated, ns")
    print(f"{'branch':<18}{'flops':>7}{'SRAM pins':>11}{'min':>9}{'mean':>9}{'max':>9}{'skew':>9}")
    figures = {}
    for region in REGIONS + ("clk_host", "clk_ring"):
        group = groups.get(region, {"flop": [], "sram": []})
        values = group["flop"] + group["sram"]
        print(row(region, len(group["flop"]), len(group["sram"]), values))
        figures[region] = summary(values, len(group["flop"]), len(group["sram"]))

    flops = sum(len(groups.get(region, {"flop": []})["flop"]) for region in REGIONS)
    print(row("clk_smp, all", flops, len(clocks["clk_smp"]) - flops, clocks["clk_smp"]))
    figures["clk_smp"] = summary(clocks["clk_smp"], flops, len(clocks["clk_smp"]) - flops)

    ports = {}
    missing_ports = set()
    for _, instance, _ in records["port_register"]:
        if instance in arrival_of and arrival_of[instance][0] == "clk_smp":
            ports[instance] = arrival_of[instance][3]
        else:
            missing_ports.add(instance)
    ports = list(ports.values())
    print(row("port registers", len(ports), 0, ports))
    figures["port registers"] = summary(ports, len(ports), 0)

    srams = [entry[3] for entry in pins.values() if entry[0] == "clk_smp" and entry[4] == "sram"]
    print(row("SRAM clock pins", 0, len(srams), srams))
    figures["SRAM clock pins"] = summary(srams, 0, len(srams))
    print()

    # Gate latches, apart from the flop columns
    latches = {}
    for pin, _, _, _, source, _, late, _, _ in records["latch"]:
        clock, region = classify(source)
        if clock is None or region not in REGIONS + ("clk_host", "clk_ring") or late == "none":
            untraced.append(f"{pin} ({source}, {late})")
            continue
        latches.setdefault(latch_group(pin), []).append((region, float(late)))
    print(f"Gate latch enable pins (GATE_N) at {corner.name}: late rising edge, derated, ns, "
          f"not counted in the flop columns")
    print(f"{'latches':<18}{'pins':>7}{'min':>9}{'mean':>9}{'max':>9}  branches")
    for group in ("regional gates", "port gates", "other latches"):
        entries = latches.get(group, [])
        if not entries and group == "other latches":
            continue
        values = [value for _, value in entries]
        branches = [region for region, _ in entries]
        spread = "".join(f"{value:>9.3f}" for value in stats(values)) if values else f"{'-':>9}" * 3
        print(f"{group:<18}{len(entries):>7}{spread}  "
              + (", ".join(f"{region} {branches.count(region)}" for region in REGIONS + ("clk_host", "clk_ring")
                           if region in branches) or "-"))
    figures["gate latches"] = {group: len(entries) for group, entries in latches.items()}
    print()

    result.report(not untraced, f"{corner.name} clock pins traced",
                  f"{len(records['clock'])} pins and {len(records['latch'])} latch enable pins, "
                  f"{len(untraced)} without a known branch or arrival"
                  + (f": {', '.join(untraced[:4])}" if untraced else "")
                  + f"; {spares} spare register pins tied low by their group")
    smp = stats(clocks["clk_smp"])
    if smp is None:
        result.report(False, f"{corner.name} clk_smp insertion", "no clk_smp pins")
        return figures
    result.report(smp[2] <= INSERTION_MAX, f"{corner.name} clk_smp insertion",
                  f"{smp[2]:.3f} ns at most (limit {INSERTION_MAX:.1f} ns)")
    for clock, limit in SKEW_MAX.items():
        values = stats(clocks[clock])
        if values is None:
            result.report(False, f"{corner.name} {clock} skew", "no pins")
            continue
        result.report(values[2] - values[0] <= limit, f"{corner.name} {clock} skew",
                      f"{values[2] - values[0]:.3f} ns (limit {limit:.1f} ns)")
    window = (smp[1] - PORT_BELOW_MEAN, PORT_MAX)
    figures["port window"] = window
    inside = ports and not missing_ports and window[0] <= min(ports) and max(ports) <= window[1]
    result.report(bool(inside), f"{corner.name} port registers",
                  (f"{min(ports):.3f} to {max(ports):.3f} ns" if ports else "none found")
                  + f", window {window[0]:.3f} to {window[1]:.1f} ns, {len(ports)} registers"
                  + (f", {len(missing_ports)} not on clk_smp" if missing_ports else ""))
    print()
    judge_capture(corner, records, pins, result)
    return figures


def judge_capture(corner, records, pins, result):
    """SRAM clock pins against the registers that capture their read data."""
    captures = {}
    for sram_pin, register_pin in records["capture"]:
        captures.setdefault(sram_pin, []).append(register_pin)

    print(f"SRAM clock pins and their capture registers at {corner.name}: late rising edge, derated, ns")
    print("read: dout bits with loads, regs: capture registers, taps: the registers' own taps, "
          "difference: register less SRAM pin, the largest in size")
    print(f"{'SRAM clock pin':<44}{'branch':<12}{'port gate':<10}{'tap':<32}{'pin':>7}{'read':>6}{'regs':>6}"
          f"{'taps':>6}{'min':>8}{'max':>8}{'difference':>12}")
    problems = []
    largest = None
    for sram_pin, read_bits, captured_bits, logic_loads in records["sram_port"]:
        if sram_pin not in pins:
            problems.append(f"{sram_pin} has no arrival")
            continue
        _, region, tap, value, _, gate = pins[sram_pin]
        gate = gate.rsplit(".", 1)[-1]
        registers = captures.get(sram_pin, [])
        arrivals = []
        taps = set()
        for register_pin in registers:
            if register_pin not in pins:
                problems.append(f"{register_pin} has no arrival")
                continue
            _, register_region, register_tap, register_value, _, _ = pins[register_pin]
            if register_region != region:
                problems.append(f"{register_pin} on {register_region}, {sram_pin} on {region}")
            arrivals.append(register_value)
            taps.add(register_tap)
        if int(read_bits) != int(captured_bits) or int(logic_loads):
            problems.append(f"{sram_pin}: {captured_bits} of {read_bits} read bits reach a capture register "
                            f"directly, {logic_loads} other loads")
        if arrivals:
            difference = max((arrival - value for arrival in arrivals), key=abs)
            if largest is None or abs(difference) > abs(largest[0]):
                largest = (difference, sram_pin)
            print(f"{sram_pin:<44}{region:<12}{gate:<10}{tap:<32}{value:>7.3f}{int(read_bits):>6}{len(registers):>6}"
                  f"{len(taps):>6}{min(arrivals):>8.3f}{max(arrivals):>8.3f}{difference:>+12.3f}")
        else:
            print(f"{sram_pin:<44}{region:<12}{gate:<10}{tap:<32}{value:>7.3f}{int(read_bits):>6}{0:>6}"
                  f"{'-':>6}{'-':>8}{'-':>8}{'-':>12}")
    print()
    read_ports = sum(1 for entry in records["sram_port"] if int(entry[1]))
    result.report(bool(records["sram_port"]) and read_ports > 0 and not problems,
                  f"{corner.name} SRAM capture branch",
                  f"{len(records['sram_port'])} SRAM clock pins, {read_ports} read, "
                  f"{len(records['capture'])} capture registers, {len(problems)} off their SRAM's regional gate "
                  f"or not found" + (f": {'; '.join(problems[:6])}" if problems else ""))
    if largest:
        print(f"note  {corner.name} SRAM to capture register: largest difference {largest[0]:+.3f} ns "
              f"at {largest[1]}; no limit is applied, as none is set")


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
        # A gate's clock cells take the mux's output, and the inverter that
        # ends a gate built from a latch and a NAND takes that NAND's
        if match and match.group(1).startswith("gate"):
            own_nand = name.endswith(".u_cell") and "sdlclkp" not in master
            feed = name[:-len("u_cell")] + "u_nand" if own_nand else "u_clocks.u_mux_smp."
            if fed_by != feed and not (feed.endswith(".") and fed_by.startswith(feed)):
                far.append(f"{name} fed by {fed_by}")
    print()
    expected = {"mux_smp", "gate_sample", "gate_correlator", "gate_beam", "gate_tracker"}
    missing = sorted(expected - found)
    result.report(not far and not missing, "gate locations",
                  f"{len(found)} of 5 clk_smp mux and gates found, {len(far)} misplaced "
                  f"(limit {GATE_DISTANCE:.0f} um from the pin, fed by the mux)"
                  + (f": {', '.join(far)}" if far else "") + (f"; missing {missing}" if missing else ""))


def judge_port_gates(records, result):
    """Every SRAM clock pin behind a port gate of its own, whose NAND and
    latch hang on the branch of the SRAM's region."""
    through = {fields[0]: unescape(fields[8]) for fields in records["clock"] if fields[8] != "-"}
    print("SRAM port gates: region of the SRAM's unit, branch and tap of the gate's NAND A and latch GATE_N")
    print(f"{'port gate':<40}{'SRAM':<12}{'NAND A':<12}{'tap':<32}{'latch':<12}tap")
    problems = []
    behind = 0
    wrong = 0
    for sram_pin, gate, nand_source, nand_tap, latch_source, latch_tap in records["port_gate"]:
        gate = unescape(gate)
        region = SRAM_UNIT_REGION.get(gate.split(".")[0], "none")
        nand_region = branch_name(nand_source)
        latch_region = branch_name(latch_source)
        print(f"{gate:<40}{region:<12}{nand_region:<12}{nand_tap:<32}{latch_region:<12}{latch_tap}")
        if through.get(sram_pin) == gate:
            behind += 1
        else:
            problems.append(f"{sram_pin} clocked through {through.get(sram_pin) or 'no port gate'}, not {gate}")
        if nand_region != region or latch_region != region:
            wrong += 1
            problems.append(f"{gate} NAND A on {nand_region}, latch GATE_N on {latch_region}, its SRAM on {region}")
    print()
    count = len(records["port_gate"])
    result.report(count > 0 and not problems, "port gate regions",
                  f"{count} SRAM clock pins, {behind} behind a port gate of their own, "
                  f"{count - wrong} of {count} gates on their SRAM's region"
                  + (f": {'; '.join(problems[:6])}" if problems else ""))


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
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # The figures are written only by a run that read both corners
    figures_path = os.path.join(arguments.out, "clock_tree.json")
    if os.path.exists(figures_path):
        os.remove(figures_path)

    result = Result()
    corners = [Corner(arguments.slow_corner, arguments.slow_libs, arguments.slow_spef),
               Corner(arguments.fast_corner, arguments.fast_libs, arguments.fast_spef)]
    missing = inputs_missing(arguments, corners)
    if missing:
        result.report(False, "inputs", "missing " + ", ".join(missing))
        sys.exit(1)
    for corner in corners:
        print(f"{corner.name}: parasitics "
              f"{'estimated from the placement' if corner.spef == 'estimate' else 'from ' + corner.spef}")
    print(f"layout {arguments.def_file}")
    print()

    figures = {"layout": arguments.def_file, "corners": {},
               "limits": {"insertion": INSERTION_MAX, "skew": SKEW_MAX,
                          "port below mean": PORT_BELOW_MEAN, "port latest": PORT_MAX}}
    gates_done = False
    for corner, out, log, status, seconds in run_sessions(SCRIPT, corners, arguments, "clock"):
        try:
            if status != 0:
                raise ValueError(f"session ended with {status}, see {log}")
            records = read_session(out, KINDS)
        except (OSError, ValueError) as error:
            result.report(False, f"{corner.name} timing session", str(error))
            continue
        walked, timer_only = records["clock_nets"][0] if records["clock_nets"] else ("no", "no")
        print(f"{corner.name}: session {seconds:.0f} s, {walked} clock nets from the clock ports, "
              f"{timer_only} more in the timer's clock network")
        judge_parasitics(corner, records, result, {"clock": "clock network parasitics"})
        print()
        if not gates_done:
            judge_gates(records, result)
            judge_port_gates(records, result)
            gates_done = True
        corner_figures = judge_corner(corner, records, result)
        figures["corners"][corner.name] = {"parasitics": corner.spef, "groups": corner_figures}
        print()

    if len(figures["corners"]) == len(corners):
        with open(figures_path, "w") as handle:
            json.dump(figures, handle, indent=1)
    print(f"{'FAIL' if result.failures else 'PASS'}  clock tree  {result.failures} of the limits missed")
    sys.exit(1 if result.failures else 0)


if __name__ == "__main__":
    main()
