# ============================================================================
# timing_session.py    Timing sessions per corner and their parasitics
# ============================================================================

import os
import subprocess
import time
from collections import Counter
from concurrent.futures import ThreadPoolExecutor

# Reasons that a driver outside the measured nets may carry no parasitics
KNOWN_REASONS = ("output without a net", "output net without loads", "only antenna diode inputs")
STATUS = {"none": "no parasitics", "partial": "partly annotated", "no driver": "no driver"}


class Result:
    def __init__(self):
        self.failures = 0

    def report(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<34} {detail}")
        self.failures += not passed


class Corner:
    def __init__(self, name, libs, spef):
        self.name = name
        self.libs = libs
        self.spef = spef


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
def run_sessions(script, corners, arguments, prefix):
    """Run the script once for each corner, at most arguments.jobs at once,
    with the corner's own constraints where it has them (corner.sdc).
    Returns (corner, tsv, log, exit status, seconds) in corner order."""

    def run(corner):
        out = os.path.join(arguments.out, f"{prefix}_{corner.name}.tsv")
        log = os.path.join(arguments.out, f"{prefix}_{corner.name}.log")
        if os.path.exists(out):
            os.remove(out)
        environment = dict(os.environ,
                           SESSION_LEFS=" ".join(arguments.lefs),
                           SESSION_LIBS=" ".join(corner.libs),
                           SESSION_DEF=arguments.def_file,
                           SESSION_SDC=" ".join(getattr(corner, "sdc", None) or arguments.sdc),
                           SESSION_SPEF=corner.spef,
                           SESSION_CORNER=corner.name,
                           SESSION_OUT=out)
        start = time.time()
        with open(log, "w") as handle:
            status = subprocess.call(arguments.timer.split() + ["-exit", script], env=environment,
                                     stdout=handle, stderr=subprocess.STDOUT)
        return corner, out, log, status, time.time() - start

    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        return list(pool.map(run, corners))


def read_session(path, kinds):
    """Records of a session by kind. A line of any other kind, or a file
    without its end line, is an error."""
    records = {kind: [] for kind in kinds + ("annotation", "unparsed", "required", "unannotated")}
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


def inputs_missing(arguments, corners):
    paths = [arguments.def_file] + arguments.lefs + arguments.sdc
    for corner in corners:
        paths += corner.libs + ([corner.spef] if corner.spef != "estimate" else [])
    return [path for path in paths if not os.path.isfile(path)]


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
def judge_parasitics(corner, records, result, purposes):
    """Every net that the session measures on must be annotated; the other
    drivers without parasitics must each have a known reason. purposes maps
    a purpose of the session to the name of its check line."""
    if corner.spef == "estimate":
        print(f"{corner.name}: parasitics estimated from the placement, so their annotation is not checked")
        return

    # The timer's report, read in full
    counts = {kind: (int(stated), int(listed)) for kind, stated, listed in records["annotation"]}
    problems = [f"unparsed line '{line[0]}'" for line in records["unparsed"]]
    for kind in ("none", "partial"):
        if kind not in counts:
            problems.append(f"no count of {'unannotated' if kind == 'none' else 'partially annotated'} drivers")
        elif counts[kind][0] != counts[kind][1]:
            problems.append(f"{counts[kind][0]} {kind} drivers stated, {counts[kind][1]} listed")
    result.report(not problems, f"{corner.name} annotation report",
                  "; ".join(problems) if problems else
                  f"{counts['none'][0]} drivers unannotated, {counts['partial'][0]} partially annotated")

    # Nets measured on
    for purpose, label in purposes.items():
        nets = [entry for entry in records["required"] if entry[0] == purpose]
        bad = [(name, STATUS.get(status, status), loads)
               for _, name, _, status, loads in nets if status != "annotated"]
        detail = f"{len(nets)} nets, {len(bad)} without full parasitics"
        if bad:
            detail += ": " + ", ".join(f"{name} ({status})" for name, status, _ in bad)
        result.report(bool(nets) and not bad, f"{corner.name} {label}", detail)
        for name, status, loads in bad:
            print(f"      {status:<18} {name}" + (f", missing {loads}" if loads else ""))

    # Every other driver without parasitics, by reason
    reasons = Counter(reason for _, _, _, reason in records["unannotated"])
    unknown = [f"{pin} on {net}" for _, pin, net, reason in records["unannotated"] if reason not in KNOWN_REASONS]
    print(f"{corner.name}: other drivers without parasitics")
    for reason, count in sorted(reasons.items()):
        print(f"      {count:>6}  {reason}")
    result.report(not unknown, f"{corner.name} other unannotated",
                  f"{sum(reasons.values())} drivers, {len(unknown)} without a known reason"
                  + (": " + ", ".join(unknown) if unknown else ""))
