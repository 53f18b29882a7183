#!/usr/bin/env python3
# ============================================================================
# edit_rtl.py    Copies of the RTL with one edit, for the proof of mutant 98
# ============================================================================
"""Write a copy of an RTL file with one named edit.

    edit_rtl.py mutant98 rtl/tracker.sv OUT
        drops the clear of range_waiting in state DECIDE of the sequencer:
        mutant 98 of the sign-off run, the case match of 'DECIDE: begin'
        stuck at 0 in the logic of range_waiting
    edit_rtl.py early_range rtl/range_unit.sv OUT
        makes the range unit answer in the cycle after its start

The pattern of an edit must match exactly once, and the copy must differ from
the source by exactly that edit, or nothing is written and the exit is 1.
"""

import re
import sys
from pathlib import Path

EDITS = {
    # The clear in DECIDE, and only that one: the case item and the two
    # assignments before it are part of the pattern.
    "mutant98": (
        r"(\n[ \t]*DECIDE:[ \t]*begin[ \t]*\n"
        r"[ \t]*track_parity_err <= record_error;[ \t]*\n"
        r"[ \t]*range_start <= existing & channel_changed;[ \t]*\n)"
        r"[ \t]*range_waiting <= 1'b0;[ \t]*\n",
        r"\1",
        1,
    ),
    # range_done one cycle after range_start instead of after the divider
    "early_range": (
        r"range_done <= busy && step == 4'd14;",
        r"range_done <= range_start;",
        0,
    ),
}


def main(argv):
    if len(argv) != 4 or argv[1] not in EDITS:
        sys.exit(__doc__)
    name, source, output = argv[1], Path(argv[2]), Path(argv[3])
    pattern, replacement, lines_removed = EDITS[name]
    text = source.read_text()
    count = len(re.findall(pattern, text))
    if count != 1:
        print(f"edit_rtl: {name}: the pattern matches {count} times in {source}, not once",
              file=sys.stderr)
        return 1
    edited = re.sub(pattern, replacement, text)
    removed = text.count("\n") - edited.count("\n")
    if edited == text or removed != lines_removed:
        print(f"edit_rtl: {name}: the edit of {source} removed {removed} lines, "
              f"not {lines_removed}", file=sys.stderr)
        return 1
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(edited)
    print(f"edit_rtl: {name}: {source} -> {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
