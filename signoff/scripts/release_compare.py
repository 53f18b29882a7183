#!/usr/bin/env python3
# ============================================================================
# release_compare.py    Timing and clock figures of two releases compared
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

MODE = "func"
MARGIN_PS = 50.0
TOLERANCE_NS = 0.002
ENDPOINTS = 10
CLOCK_FIELDS = ("min", "mean", "max", "skew")

SESSION_TCL = r"""
foreach library $env(COMPARE_LIBS) {
    read_liberty $library
}
read_db $env(COMPARE_ODB)

# The effective SDC was written in ns and fF
set_cmd_units -time ns -capacitance fF
read_sdc $env(COMPARE_SDC)
source $env(COMPARE_EXTRA)
read_spef $env(COMPARE_SPEF)

set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The JSON report rounds to four digits, so the same search gives each path's slack in full
proc report_paths {name args} {
    report_checks {*}$args -format json > $::out/$name.json
    set handle [open $::out/$name.tsv w]
    foreach end [find_timing_paths {*}$args] {
        puts $handle "[get_full_name [$end pin]]\t[$end slack]"
    }
    close $handle
}

# Worst endpoints of every path group
set out $env(COMPARE_OUT)
report_paths setup -path_delay max -group_path_count $env(COMPARE_COUNT) -endpoint_path_count 1
report_paths hold -path_delay min -group_path_count $env(COMPARE_COUNT) -endpoint_path_count 1

# SRAM read ports
set macros [open $out/macros.tsv w]
foreach macro [get_cells *.u_macro] {
    set name [get_full_name $macro]
    foreach port {0 1} {
        set loaded 0
        set pins [get_pins $name/dout$port*]
        foreach pin $pins {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
                incr loaded
            }
        }
        puts $macros "$name\t$port\t[llength $pins]\t$loaded"
        if {$loaded > 0} {
            set file [string map {. _ [ _ ] _} $name]_$port
            report_paths sram_setup_$file -path_delay max -through $pins
            report_paths sram_hold_$file -path_delay min -through $pins
        }
    }
}
close $macros
puts "COMPARE SESSION DONE"
"""


class Failure(Exception):
    pass


def require(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    return path


def nanoseconds(seconds):
    return None if seconds is None else seconds * 1e9


# ----------------------------------------------------------------------------
# Sign-off folder
# ----------------------------------------------------------------------------
def session_inputs(folder, corner):
    """Layout, parasitics, effective SDC and libraries of one corner, taken
    from the sign-off run's own timing script."""
    timing = os.path.join(folder, "timing", MODE, corner)
    script = open(require(os.path.join(timing, "sta.tcl"))).read()
    found = {}
    for key in ("libs", "sdc"):
        match = re.search(rf"^set ::so::{key} \[list (.*)\]$", script, re.M)
        if not match:
            raise Failure(f"{timing}/sta.tcl: no list of {key}")
        found[key] = re.findall(r'"([^"]+)"', match.group(1))
    root = re.search(r'^set ::so::root "([^"]+)"$', script, re.M)
    if not root or not found["libs"] or not found["sdc"]:
        raise Failure(f"{timing}/sta.tcl: libraries, SDC or root not found")
    return {
        "odb": require(os.path.join(folder, "layout", "final.odb")),
        "spef": require(os.path.join(folder, "parasitics", f"{corner}.spef")),
        "sdc": require(os.path.join(timing, "effective.sdc")),
        "facts": require(os.path.join(timing, "sta.tsv")),
        "libs": [require(path) for path in found["libs"]],
        "sources": [require(os.path.join(root.group(1), path)) for path in found["sdc"]],
        "root": root.group(1),
    }


def omitted_constraints(sources):
    """Case analysis and derates of the committed SDC, which write_sdc leaves
    out of the effective SDC."""
    lines = []
    for path in sources:
        for number, line in enumerate(open(path), 1):
            text = line.split("#", 1)[0].strip()
            if re.match(r"(source|read_sdc|include)\s", text):
                raise Failure(f"{path}:{number}: an included SDC is not read here")
            if re.match(r"set_(case_analysis|timing_derate)\s", text):
                if text.endswith("\\"):
                    raise Failure(f"{path}:{number}: a continued line is not read here")
                lines.append(text)
    if not any(line.startswith("set_timing_derate") for line in lines):
        raise Failure(f"no derate found in {' '.join(sources)}")
    return lines


def signoff_slacks(path):
    """Slack of every endpoint by side, as the sign-off run timed it."""
    slacks = {"max": {}, "min": {}}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack":
            side, pin, slack = fields[1], fields[5], float(fields[4])
            slacks[side][pin] = min(slack, slacks[side].get(pin, slack))
    if not slacks["max"] or not slacks["min"]:
        raise Failure(f"{path}: no endpoint slacks")
    return slacks


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
def run_session(arguments, release, folder, corner):
    inputs = session_inputs(folder, corner)
    out = os.path.join(arguments.out, "sessions", f"{release}_{corner}")
    os.makedirs(out, exist_ok=True)
    for name in os.listdir(out):
        os.remove(os.path.join(out, name))
    script = os.path.join(out, "session.tcl")
    with open(script, "w") as handle:
        handle.write(SESSION_TCL)
    extra = os.path.join(out, "omitted.sdc")
    with open(extra, "w") as handle:
        handle.write("\n".join(omitted_constraints(inputs["sources"])) + "\n")
    environment = dict(os.environ, COMPARE_LIBS=" ".join(inputs["libs"]), COMPARE_ODB=inputs["odb"],
                       COMPARE_SDC=inputs["sdc"], COMPARE_EXTRA=extra, COMPARE_SPEF=inputs["spef"],
                       COMPARE_OUT=out, COMPARE_COUNT=str(ENDPOINTS))
    log = os.path.join(out, "session.log")
    with open(log, "w") as handle:
        status = subprocess.call(arguments.timer.split() + ["-exit", script], env=environment,
                                 stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    text = open(log).read()
    if status != 0 or "COMPARE SESSION DONE" not in text or re.search(r"^\[?ERROR", text, re.M):
        raise Failure(f"{release} {corner}: timing session failed, see {log}")
    return read_session(out, inputs, f"{release} {corner}")


def read_report(path):
    try:
        checks = json.load(open(path + ".json"))["checks"]
        slacks = [line.rstrip("\n").split("\t") for line in open(path + ".tsv")]
        paths = [summarize(check, path) for check in checks]
        if len(slacks) != len(paths):
            raise ValueError(f"{len(slacks)} slacks for {len(paths)} paths")
        for entry, (pin, slack) in zip(paths, slacks):
            if pin != entry["endpoint"]:
                raise ValueError(f"slack of {pin} against the path to {entry['endpoint']}")
            entry["slack"] = nanoseconds(float(slack))
    except (OSError, ValueError, KeyError) as error:
        raise Failure(f"{path}: cannot read the path report ({error})")
    return paths


def clock_latency(points):
    if not points:
        return None
    return round(nanoseconds(points[-1]["arrival"] - points[0]["arrival"]), 4)


def summarize(check, path):
    try:
        launch = check.get("source_clock_path", [])
        capture = check.get("target_clock_path", [])
        data = check["source_path"]
        return {
            "group": check["path_group"],
            "startpoint": check["startpoint"],
            "endpoint": check["endpoint"],
            "slack": nanoseconds(check["slack"]),
            "launch_edge": check.get("source_clock_edge"),
            "launch_pin": launch[-1]["pin"] if launch else None,
            "launch_clock": clock_latency(launch),
            "capture_pin": capture[-1]["pin"] if capture else None,
            "capture_clock": clock_latency(capture),
            "data_delay": nanoseconds(data[-1]["arrival"] - (launch or data)[-1 if launch else 0]["arrival"]),
            "crpr": nanoseconds(check.get("crpr", 0.0)),
            "margin": nanoseconds(check.get("margin", 0.0)),
            "launch_path": [point_of(point, launch[0]["arrival"]) for point in launch],
            "data_path": [point_of(point, launch[0]["arrival"] if launch else data[0]["arrival"]) for point in data],
            "capture_path": [point_of(point, capture[0]["arrival"]) for point in capture],
        }
    except (KeyError, IndexError, TypeError) as error:
        raise Failure(f"{path}: unexpected path record ({error})")


def point_of(point, start):
    return {"pin": point["pin"], "cell": point.get("cell"), "arrival": round(nanoseconds(point["arrival"] - start), 4),
            "x": round(point.get("x", 0.0) * 1e6, 2), "y": round(point.get("y", 0.0) * 1e6, 2)}


def worst_by(paths, key):
    worst = {}
    for path in paths:
        if path[key] not in worst or path["slack"] < worst[path[key]]["slack"]:
            worst[path[key]] = path
    return worst


def read_session(out, inputs, label):
    figures = {"groups": {}, "endpoints": {}, "sram": {}}
    official = signoff_slacks(inputs["facts"])
    for side, check in (("max", "setup"), ("min", "hold")):
        paths = read_report(os.path.join(out, check))
        if not paths:
            raise Failure(f"{label}: no {check} paths reported")
        figures["groups"][check] = worst_by(paths, "group")
        endpoints = sorted(worst_by(paths, "endpoint").values(), key=lambda path: path["slack"])
        figures["endpoints"][check] = endpoints[:ENDPOINTS]

        # Against the sign-off run: no path better timed there, and the same worst endpoints
        for path in paths:
            signed = official[side].get(path["endpoint"])
            if signed is None or signed > path["slack"] + TOLERANCE_NS:
                raise Failure(f"{label}: {check} slack {path['slack']:.4f} ns at {path['endpoint']} "
                              f"against the sign-off run's {signed}")
        signed = sorted(official[side].values())[:ENDPOINTS]
        ours = [path["slack"] for path in figures["endpoints"][check]]
        if len(ours) != len(signed) or any(abs(a - b) > TOLERANCE_NS for a, b in zip(ours, signed)):
            raise Failure(f"{label}: worst {check} slacks {ours} differ from the sign-off run's {signed}")

    # SRAM read ports
    rows = [line.rstrip("\n").split("\t") for line in open(require(os.path.join(out, "macros.tsv")))]
    if len(rows) != 20:
        raise Failure(f"{label}: {len(rows)} SRAM ports found, not 20")
    for macro, port, pins, loaded in rows:
        key = f"{macro.replace('.u_macro', '')} dout{port}"
        entry = {"pins": int(pins), "loaded": int(loaded)}
        if int(loaded):
            file = re.sub(r"[.\[\]]", "_", macro) + f"_{port}"
            for check in ("setup", "hold"):
                paths = read_report(os.path.join(out, f"sram_{check}_{file}"))
                if not paths:
                    raise Failure(f"{label}: no {check} path from {macro}/dout{port}")
                entry[check] = paths[0]
        figures["sram"][key] = entry
    return figures


# ----------------------------------------------------------------------------
# Clock table
# ----------------------------------------------------------------------------
def clock_table(path, folder, corner):
    if path is None:
        return None
    try:
        layout = json.load(open(require(path)))["layout"]
    except (ValueError, KeyError) as error:
        raise Failure(f"{path}: no layout named ({error})")
    layout = require(os.path.join(session_inputs(folder, corner)["root"], layout))
    if os.path.getmtime(path) < os.path.getmtime(layout):
        raise Failure(f"{path} is older than its layout {layout}")
    try:
        corners = json.load(open(require(path)))["corners"]
        table = {}
        for corner, content in corners.items():
            for name, row in content["groups"].items():
                if isinstance(row, list):
                    low, high = row
                    table[(corner, name)] = {"low": float(low), "high": float(high)}
                elif "min" in row or not all(isinstance(count, int) for count in row.values()):
                    table[(corner, name)] = {field: float(row[field]) for field in CLOCK_FIELDS}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: cannot read the clock table ({error})")
    if not table:
        raise Failure(f"{path}: empty clock table")
    return table


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def compare(old, new, corners, threshold):
    rows = []

    def add(section, name, before, after, note=""):
        difference = None if before is None or after is None else after - before
        marked = difference is not None and abs(difference) * 1000 > threshold
        rows.append({"section": section, "figure": name, "old": before, "new": after,
                     "difference": difference, "marked": marked, "note": note})

    # Path groups
    for corner in corners:
        for check in ("setup", "hold"):
            before = old["timing"][corner]["groups"][check]
            after = new["timing"][corner]["groups"][check]
            for group in sorted(set(before) | set(after)):
                first, second = before.get(group), after.get(group)
                add("path groups", f"{corner} {check} {group}", first and first["slack"], second and second["slack"],
                    pair(first, second))

    # Worst endpoints, rank by rank
    for corner, check in ((corners[0], "setup"), (corners[1], "hold")):
        before = old["timing"][corner]["endpoints"][check]
        after = new["timing"][corner]["endpoints"][check]
        for rank in range(ENDPOINTS):
            first = before[rank] if rank < len(before) else None
            second = after[rank] if rank < len(after) else None
            add("worst endpoints", f"{corner} {check} #{rank + 1}", first and first["slack"],
                second and second["slack"],
                pair(first, second))

    # SRAM read paths
    for port in sorted(set(old["timing"][corners[0]]["sram"]) | set(new["timing"][corners[0]]["sram"])):
        for corner, check in ((corners[0], "setup"), (corners[1], "hold")):
            first = old["timing"][corner]["sram"].get(port, {}).get(check)
            second = new["timing"][corner]["sram"].get(port, {}).get(check)
            if first is None and second is None:
                add("SRAM read paths", f"{port} {corner} {check}", None, None, "dout unloaded in both")
                continue
            for field, label in (("slack", "slack"), ("launch_clock", "SRAM clock"),
                                 ("capture_clock", "capture clock")):
                add("SRAM read paths", f"{port} {corner} {check} {label}", first and first[field],
                    second and second[field], second["endpoint"] if second else "")

    # Clock table and port register window
    if old["clocks"] is None or new["clocks"] is None:
        add("clock table", "every row", None, None, "no clock-tree figures for one release")
        return rows
    for clocks in (old["clocks"], new["clocks"]):
        for corner in corners:
            window, registers = clocks.get((corner, "port window")), clocks.get((corner, "port registers"))
            if window and registers:
                clocks[(corner, "port window margin")] = {"below": registers["min"] - window["low"],
                                                          "above": window["high"] - registers["max"]}
    keys = list(new["clocks"]) + [key for key in old["clocks"] if key not in new["clocks"]]
    for section in ("clock table", "port register window"):
        for corner in corners:
            for key in keys:
                if key[0] != corner or (key[1].startswith("port ")) != (section == "port register window"):
                    continue
                first, second = old["clocks"].get(key), new["clocks"].get(key)
                for field in (second or first):
                    add(section, f"{corner} {key[1]} {field}", first and first.get(field),
                        second and second.get(field), "" if first and second else "row in one release only")
    return rows


def pair(first, second):
    names = [path["endpoint"] if path else "-" for path in (first, second)]
    return names[0] if names[0] == names[1] else " | ".join(names)


def value(number):
    return "-" if number is None else f"{number:.3f}"


def write_text(rows, names, threshold, handle):
    rule = "=" * 130
    print(f"Comparison of {names[0]} and {names[1]}, mode {MODE}, in ns; * marks a difference over {threshold:.0f} ps",
          file=handle)
    section = None
    for row in rows:
        if row["section"] != section:
            section = row["section"]
            print(f"\n{rule}\n{section}\n{rule}", file=handle)
            print(f"{'figure':<70}{names[0]:>12}{names[1]:>12}{'difference':>12}  note", file=handle)
        difference = "-" if row["difference"] is None else f"{row['difference'] + 0.0:+.3f}".replace("-0.000", "+0.000")
        print(f"{row['figure']:<70}{value(row['old']):>12}{value(row['new']):>12}{difference:>12}"
              f"{' *' if row['marked'] else '  '} {row['note']}", file=handle)
    marked = [row for row in rows if row["marked"]]
    print(f"\n{len(marked)} of {len(rows)} figures differ by more than {threshold:.0f} ps", file=handle)
    for row in marked:
        print(f"    {row['figure']:<70}{row['difference']:+.3f}", file=handle)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Compare the timing of two sign-off output folders.")
    parser.add_argument("old", help="sign-off output folder of the earlier release")
    parser.add_argument("new", help="sign-off output folder of the later release")
    parser.add_argument("--old-clock-tree", help="clock_tree.json of the earlier release")
    parser.add_argument("--new-clock-tree", help="clock_tree.json of the later release")
    parser.add_argument("--names", nargs=2, default=["old", "new"], metavar=("OLD", "NEW"))
    parser.add_argument("--corners", nargs=2, default=["ss_100C_1v60", "ff_n40C_1v95"], metavar=("SLOW", "FAST"))
    parser.add_argument("--threshold-ps", type=float, default=MARGIN_PS)
    parser.add_argument("--timer", default="openroad -no_splash -no_init -threads 1")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    try:
        releases = {"old": {"folder": arguments.old,
                            "clocks": clock_table(arguments.old_clock_tree, arguments.old, arguments.corners[0])},
                    "new": {"folder": arguments.new,
                            "clocks": clock_table(arguments.new_clock_tree, arguments.new, arguments.corners[0])}}
        jobs = [(release, corner) for release in releases for corner in arguments.corners]
        with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
            results = list(pool.map(lambda job: run_session(arguments, job[0], releases[job[0]]["folder"], job[1]),
                                    jobs))
        for (release, corner), figures in zip(jobs, results):
            releases[release].setdefault("timing", {})[corner] = figures
        rows = compare(releases["old"], releases["new"], arguments.corners, arguments.threshold_ps)
    except (Failure, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL  release comparison: {error}")
        sys.exit(1)

    # Reports
    with open(os.path.join(arguments.out, "compare.txt"), "w") as handle:
        write_text(rows, arguments.names, arguments.threshold_ps, handle)
    record = {"names": arguments.names, "threshold_ps": arguments.threshold_ps, "rows": rows,
              "releases": {name: {"folder": releases[release]["folder"], "timing": releases[release]["timing"],
                                  "clocks": None if releases[release]["clocks"] is None else
                                  {" ".join(key): row for key, row in releases[release]["clocks"].items()}}
                           for name, release in zip(arguments.names, ("old", "new"))}}
    with open(os.path.join(arguments.out, "compare.json"), "w") as handle:
        json.dump(record, handle, indent=1)
    write_text(rows, arguments.names, arguments.threshold_ps, sys.stdout)


if __name__ == "__main__":
    main()
