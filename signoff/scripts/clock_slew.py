#!/usr/bin/env python3
# ============================================================================
# clock_slew.py    Clock-path slew limits set by the constraints
# ============================================================================

import argparse
import os
import re
import shlex
import sys


def commands(path):
    """Tcl commands of a file, continuation lines joined and comments dropped."""
    text = open(path).read().replace("\\\n", " ")
    found = []
    for number, line in enumerate(text.splitlines(), 1):
        for part in re.split(r";(?=(?:[^\"]*\"[^\"]*\")*[^\"]*$)", line):
            part = part.strip()
            if part and not part.startswith("#"):
                found.append((number, part))
    return found


def main():
    parser = argparse.ArgumentParser(description="Whether the constraints limit the slew on clock paths.")
    parser.add_argument("sdc", nargs="+")
    arguments = parser.parse_args()

    limits = []
    failures = 0
    width = max(len(path) for path in arguments.sdc) + 2
    print(f"{'constraints':<{width}}{'commands':>10}{'transition limits':>20}{'on clock paths':>16}")
    files = list(arguments.sdc)
    for path in files:
        try:
            found = commands(path)
        except OSError as error:
            print(f"FAIL  {path}: {error.strerror}")
            failures += 1
            continue
        transitions = [(number, command) for number, command in found
                       if command.split()[0] == "set_max_transition"]

        # Files of the project that the constraints source are read too
        for number, command in found:
            words = command.split()
            if words[0] == "source" and len(words) == 2 and not os.path.isabs(words[1]):
                if words[1] not in files:
                    files.append(words[1])
            elif words[0] == "source":
                print(f"note: {path}:{number}: {command} is not read")
        clock_paths = []
        for number, command in transitions:
            try:
                words = shlex.split(command)
            except ValueError:
                words = command.split()
            if "-clock_path" in words:
                clock_paths.append((path, number, command))
        print(f"{path:<{width}}{len(found):>10}{len(transitions):>20}{len(clock_paths):>16}")
        if not found:
            print(f"FAIL  {path}: no commands")
            failures += 1
        limits += clock_paths
    print()

    for path, number, command in limits:
        print(f"{path}:{number}: {command}")
    if failures:
        print(f"FAIL  clock slew  {failures} constraint files unread")
        sys.exit(1)
    if limits:
        print(f"FAIL  clock slew  the constraints limit clock-path slew ({len(limits)} set_max_transition "
              f"-clock_path), and no measurement of it is made here")
        sys.exit(1)
    print("PASS  clock slew  not applicable: the constraints set no clock-path slew limit")


if __name__ == "__main__":
    main()
