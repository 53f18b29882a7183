#!/usr/bin/env python3
# ============================================================================
# clock_idle.py    Source list and verdict of the idle clock runs
# ============================================================================

import argparse
import glob
import os
import re
import sys

REGIONS = ["sample", "correlator", "beam", "tracker"]
COUNTS = re.compile(r"regional clock edges, idle window over whole run:((?: \w+ \d+/\d+)+)$")


def write_files(arguments):
    sources = arguments.models + [arguments.netlist] + arguments.bench
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        print(f"FAIL  idle clocks  missing {', '.join(missing)}")
        sys.exit(1)
    os.makedirs(arguments.out, exist_ok=True)
    for pattern in ("*.log", "*.err", "*.status"):
        for path in glob.glob(os.path.join(arguments.out, pattern)):
            os.remove(path)
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        handle.write("-DFUNCTIONAL\n-DUNIT_DELAY=\n-DNETLIST\n")
        for path in sources:
            handle.write(os.path.abspath(path) + "\n")


def judge_run(out, run):
    """Edge counts by region and the reasons for failing, of one run."""
    log = os.path.join(out, f"{run}.log")
    try:
        lines = [line.rstrip() for line in open(log)]
        status = int(open(os.path.join(out, f"{run}.status")).read().strip())
    except (OSError, ValueError) as error:
        return None, [f"no simulation result: {error}"]

    problems = [line for line in lines if "BENCH FAIL" in line]
    if status != 0:
        problems.append(f"the simulation ended with status {status}, see {os.path.join(out, run)}.err")
    closing = [line for line in lines if line.strip()]
    if not closing or closing[-1] != "BENCH PASS":
        problems.append(f"the last line is not BENCH PASS, see {log}")

    counts = None
    found = [line for line in lines if line.startswith("regional clock edges")]
    if not found:
        problems.append("no regional clock edges line")
    else:
        match = COUNTS.match(found[0])
        words = match.group(1).split() if match else []
        counts = {words[index]: words[index + 1] for index in range(0, len(words), 2)}
        if sorted(counts) != sorted(REGIONS):
            problems.append(f"unparsed line: {found[0]}")
            return None, problems
        for region in REGIONS:
            idle, whole = (int(value) for value in counts[region].split("/"))
            if idle > 0 or whole == 0:
                problems.append(f"{region} clock: {idle} edges while idle, {whole} in the run")
    return counts, problems


def judge(arguments):
    print(f"Regional clock edges while idle and over the whole run, on {arguments.label}")
    print(f"{'run':<14}" + "".join(f"{region:>14}" for region in REGIONS) + "  result")
    failed = []
    for run in arguments.runs:
        counts, problems = judge_run(arguments.out, run)
        cells = [counts[region] if counts else "-" for region in REGIONS]
        print(f"{run:<14}" + "".join(f"{cell:>14}" for cell in cells) + ("  FAIL" if problems else "  pass"))
        for problem in problems[:4]:
            print(f"    {problem}")
        if problems:
            failed.append(run)

    passed = len(arguments.runs) - len(failed)
    print(f"{'FAIL' if failed else 'PASS'}  idle clocks  {passed} of {len(arguments.runs)} runs "
          f"with no regional clock edge while idle" + (f", failing: {' '.join(failed)}" if failed else ""))
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser(description="Bench runs under the idle clock top on a netlist.")
    commands = parser.add_subparsers(dest="command", required=True)
    files = commands.add_parser("files", help="write the source list")
    files.add_argument("--models", nargs="+", required=True)
    files.add_argument("--netlist", required=True)
    files.add_argument("--bench", nargs="+", required=True, help="bench files, the idle clock top last")
    files.add_argument("--out", required=True)
    verdict = commands.add_parser("judge", help="read the logs of the runs")
    verdict.add_argument("--out", required=True)
    verdict.add_argument("--runs", nargs="+", required=True)
    verdict.add_argument("--label", default="netlist")
    arguments = parser.parse_args()
    if arguments.command == "files":
        write_files(arguments)
    else:
        judge(arguments)


if __name__ == "__main__":
    main()
