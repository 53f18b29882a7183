#!/usr/bin/env python3
# ============================================================================
# edit_rtl.py    Copies of the RTL with one edit, for mutant proofs
# ============================================================================
"""Write a copy of an RTL file with one named edit.

    edit_rtl.py mutant98 rtl/tracker.sv OUT
        drops the clear of range_waiting in state DECIDE of the sequencer:
        mutant 98 of the sign-off run, the case match of 'DECIDE: begin'
        stuck at 0 in the logic of range_waiting
    edit_rtl.py early_range rtl/range_unit.sv OUT
        makes the range unit answer in the cycle after its start
    edit_rtl.py mutant96 rtl/intake.sv OUT
        moves s1_emit from the register block with the asynchronous reset
        to the block without one, with the same next value: mutant 96 of
        the sign-off run, the lost reset of u_intake.s1_emit
    edit_rtl.py mutant111 rtl/beam.sv OUT
        loads phase_busy with 0 in every cycle without doppler_result:
        mutant 111 of the sign-off run, the value after 'end else if
        (beam_start) begin' stuck at 0 in the logic of u_beam.phase_busy
    edit_rtl.py mutant94 rtl/range_unit.sv OUT
        moves range_done from the register block with the asynchronous
        reset to the block without one, with the same next value: mutant 94
        of the sign-off run, the lost reset of u_range.range_done
    edit_rtl.py overlap_request rtl/beam.sv OUT
        raises beam_pending with every correlator result (y_valid) as well
        as with peak_found, so that a beam phase is requested while another
        phase runs

An edit is one or more substitutions. Each pattern must match exactly once,
and the copy must differ from the source by the stated number of lines, or
nothing is written and the exit is 1.
"""

import re
import sys
from pathlib import Path

EDITS = {
    # The clear in DECIDE, and only that one: the case item and the two
    # assignments before it are part of the pattern.
    "mutant98": (
        [
            (
                r"(\n[ \t]*DECIDE:[ \t]*begin[ \t]*\n"
                r"[ \t]*track_parity_err <= record_error;[ \t]*\n"
                r"[ \t]*range_start <= existing & channel_changed;[ \t]*\n)"
                r"[ \t]*range_waiting <= 1'b0;[ \t]*\n",
                r"\1",
            ),
        ],
        1,
    ),
    # range_done one cycle after range_start instead of after the divider
    "early_range": (
        [
            (
                r"range_done <= busy && step == 4'd14;",
                r"range_done <= range_start;",
            ),
        ],
        0,
    ),
    # s1_emit leaves the reset branch and the reset block, and joins s1_fresh
    "mutant96": (
        [
            (r"\n[ \t]*s1_emit <= 1'b0;[ \t]*(?=\n)", r""),
            (r"\n[ \t]*s1_emit <= slot_valid & slot_emit;[ \t]*(?=\n)", r""),
            (
                r"(\n([ \t]*)s1_fresh <= slot_fresh;)",
                r"\n\2s1_emit <= slot_valid & slot_emit;\1",
            ),
        ],
        1,
    ),
    # range_done leaves the reset branch and the reset block, and joins the
    # divider's data registers
    "mutant94": (
        [
            (r"\n[ \t]*range_done <= 1'b0;[ \t]*(?=\n)", r""),
            (r"\n[ \t]*range_done <= busy && step == 4'd14;[ \t]*(?=\n)", r""),
            (
                r"(\n([ \t]*)if \(product_valid\) begin[ \t]*\n[ \t]*quotient <= )",
                r"\n\2range_done <= busy && step == 4'd14;\1",
            ),
        ],
        1,
    ),
    # The beam start branch loads 0, and the ph_done branch becomes the
    # default, so phase_busy follows doppler_result alone
    "mutant111": (
        [
            (
                r"(\n[ \t]*end else if \(beam_start\) begin[ \t]*\n[ \t]*)"
                r"phase_busy <= 1'b1;([ \t]*\n"
                r"[ \t]*phase_of_beam <= 1'b1;[ \t]*\n[ \t]*)"
                r"end else if \(ph_done\) begin([ \t]*\n"
                r"[ \t]*phase_busy <= 1'b0;)",
                r"\1phase_busy <= 1'b0;\2end else begin\3",
            ),
        ],
        0,
    ),
    # A beam phase request from each correlator result
    "overlap_request": (
        [
            (
                r"if \(peak_found\) begin(\s*\n[ \t]*beam_pending <= 1'b1;)",
                r"if (peak_found || y_valid) begin\1",
            ),
        ],
        0,
    ),
}


def main(argv):
    if len(argv) != 4 or argv[1] not in EDITS:
        sys.exit(__doc__)
    name, source, output = argv[1], Path(argv[2]), Path(argv[3])
    substitutions, lines_removed = EDITS[name]
    text = source.read_text()
    edited = text
    for pattern, replacement in substitutions:
        count = len(re.findall(pattern, edited))
        if count != 1:
            print(f"edit_rtl: {name}: the pattern {pattern!r} matches {count} times "
                  f"in {source}, not once", file=sys.stderr)
            return 1
        edited = re.sub(pattern, replacement, edited)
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
