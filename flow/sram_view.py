#!/usr/bin/env python3
# ============================================================================
# sram_view.py    Run-time copy of an SRAM timing view
# ============================================================================
"""Copy an SRAM Liberty view, holding every data, address, mask and enable
input to the view's own default_max_transition.

The kit's views put a 0.04 ns limit on the address and mask pins, the end of
their tables, which no cell drives, and no limit on the other inputs. The
timer takes no pin limit from the constraints, so the copy carries it.
"""

import re
import sys


def main(source, target):
    with open(source) as handle:
        lines = handle.read().split("\n")

    default = None
    for line in lines:
        match = re.match(r"\s*default_max_transition\s*:\s*([0-9.]+)\s*;", line)
        if match:
            default = match.group(1)
    if default is None:
        sys.exit(f"{source}: no default_max_transition")

    output = []
    group = []
    held = 0
    for line in lines:
        if re.match(r"\s*max_transition\s*:", line):
            continue
        if re.match(r"\s*(bus|pin)\s*\(", line):
            group = []
        group.append(line)
        output.append(line)
        if re.match(r"\s*direction\s*:\s*input\s*;", line):
            if not any(re.match(r"\s*clock\s*:\s*true", entry) for entry in group):
                indent = re.match(r"\s*", line).group(0)
                output.append(f"{indent}max_transition : {default};")
                held += 1
    if held == 0:
        sys.exit(f"{source}: no input pin found")

    with open(target, "w") as handle:
        handle.write("\n".join(output))
    print(f"{target}: {held} input groups held to {default} ns")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
