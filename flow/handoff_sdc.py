#!/usr/bin/env python3
# ============================================================================
# handoff_sdc.py    Block constraints as chip integration reads them
# ============================================================================

import argparse
import os
import re
import sys

# The chip's own drivers and loads take the place of the port environment
# that the block was closed against.
DROPPED = ("set_driving_cell", "set_load")

RULE = "# " + "-" * 76


def banner_description(lines, path):
    for line in lines[:4]:
        match = re.match(r"#\s+\S+\.sdc\s+(.+)$", line)
        if match:
            return match.group(1).strip()
    sys.exit(f"handoff_sdc.py: {path} has no banner")


def main():
    parser = argparse.ArgumentParser(description="Block constraints as chip integration reads them.")
    parser.add_argument("source", help="constraints of one mode")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        lines = handle.read().splitlines()
    description = banner_description(lines, arguments.source)

    # Body without the banner and the port environment
    body = []
    dropped = []
    continued = False
    for line in lines[3:]:
        words = line.split()
        if continued or (words and words[0] in DROPPED):
            dropped.append(line)
            continued = line.rstrip().endswith("\\")
            continue
        body.append(line)
    while body and not body[0].strip():
        body.pop(0)

    name = os.path.basename(arguments.output)
    source = os.path.relpath(arguments.source)
    header = [
        "# " + "=" * 76,
        f"# {name}    {description} for integration",
        "# " + "=" * 76,
        "",
        f"# Written by flow/handoff_sdc.py from {source}.",
        "# The port environment (set_driving_cell, set_load) is left out, and",
        "# the clocks are propagated through the block's built tree.",
        "",
    ]
    footer = [
        "",
        RULE,
        "# Clock tree",
        RULE,
        "",
        "set_propagated_clock [all_clocks]",
    ]
    while body and not body[-1].strip():
        body.pop()

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(header + body + footer) + "\n")
    print(f"{name}: {len(dropped)} lines of port environment left out of {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
