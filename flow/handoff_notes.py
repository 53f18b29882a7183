#!/usr/bin/env python3
# ============================================================================
# handoff_notes.py    Notes that go with the hand-off views
# ============================================================================

import argparse
import hashlib
import os
import sys

CONTENT = {
    ".gds":   "merged layout, SRAM layouts as the kit provides them",
    ".lef":   "abstract: outline, pins, met5 supply straps, met1 to met5 blocked",
    ".v":     "scan-inserted netlist without power pins, fill and tap cells left out",
    ".pg.v":  "scan-inserted netlist with power pins and every cell",
    ".spef":  "parasitics extracted with the kit's {} rules",
    ".sdc":   "{} mode constraints for integration",
    ".lib":   "timing model, {} mode at {}",
}


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def describe(name, top):
    stem = name[len(top):]
    if stem.endswith(".pg.v"):
        return CONTENT[".pg.v"]
    suffix = stem[stem.rfind("."):]
    words = stem[1:-len(suffix)].split("_", 1) if stem.startswith("_") else []
    if suffix == ".lib":
        return CONTENT[suffix].format(words[0], words[1])
    if suffix in (".spef", ".sdc"):
        return CONTENT[suffix].format(words[0])
    return CONTENT[suffix]


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return lines + [rule]


def left_out(source, view):
    """Commands of the block's constraints that the integration copy lacks."""
    def commands(path):
        with open(path) as handle:
            return [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    kept = set(commands(view))
    return [line for line in commands(source) if line not in kept]


def cell_derates(path):
    """Design-wide cell derates of the block's constraints."""
    derates = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["set_timing_derate"] and "-cell_delay" in words and "[" not in line:
                edge = "early" if "-early" in words else "late"
                derates.append((edge, words[-1]))
    if not derates:
        sys.exit(f"handoff_notes.py: {path} has no design-wide cell derate")
    return derates


def main():
    parser = argparse.ArgumentParser(description="Notes that go with the hand-off views.")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--source", nargs="+", required=True, help="final database and GDS")
    parser.add_argument("--sdc", nargs="+", required=True, help="the block's constraints, one file a mode")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIBRARY", "RC"))
    parser.add_argument("--views", nargs="+", required=True)
    arguments = parser.parse_args()

    top = arguments.top
    lines = [f"{top} hand-off views", "=" * len(f"{top} hand-off views"), ""]
    lines += ["Written by flow/handoff_notes.py. The views were built from the final layout below, and each",
              "has a load check (make views-check).", ""]
    lines += table([("Source", "sha256")] + [(path, file_hash(path)) for path in arguments.source]) + [""]

    # Views
    lines += ["Views", "-----", "", "The folder holds the views below."]
    rows = [("File", "Content", "sha256")]
    for path in arguments.views:
        name = os.path.basename(path)
        rows.append((name, describe(name, top), file_hash(path)))
    lines += [""] + table(rows) + [""]

    # Timing models
    lines += ["Timing models", "-------------", "",
              "Each model was written in a session of its own, with only its corner's libraries loaded, from",
              "the final database, the integration constraints of its mode and the SPEF of its extraction",
              "corner. The corners are given in the table below.", ""]
    rows = [("Corner", "Cell library", "SPEF")]
    rows += [(name, os.path.basename(library), f"{top}_{rc}.spef") for name, library, rc in arguments.corner]
    lines += table(rows) + [""]
    lines += ["The SRAMs are timed with their typical views (TT, 1.8 V, 25 C) at every corner, because the kit",
              "has no others, so paths through them are estimates. The models hold the insertion delay of the",
              "block's clock tree, and a parent times them with propagated clocks.", "",
              "The setup and hold checks at the inputs hold the derates of the block's constraints, but the",
              "delays from a clock to an output are nominal. A parent therefore applies the block's cell",
              "derates to the delay arcs of the model, which leaves its checks as they are:", ""]
    lines += [f"    set_timing_derate -{edge} -cell_delay {factor} [get_lib_cells */{top}]"
              for edge, factor in cell_derates(arguments.sdc[0])] + [""]
    lines += ["The reset ports are bounded with set_max_delay -ignore_clock_latency, which a model cannot hold,",
              "so their checks in the model include the clock latency.", ""]

    # Constraints
    lines += ["Constraints", "-----------", "",
              "The integration constraints are the block's, with set_propagated_clock [all_clocks] added,",
              "because the clock tree is built, and the port environment left out, because the chip's own",
              "drivers and loads take its place. The lines left out are listed below.", ""]
    for source in arguments.sdc:
        mode = os.path.splitext(os.path.basename(source))[0]
        view = next(path for path in arguments.views if os.path.basename(path) == f"{top}_{mode}.sdc")
        lines.append(f"{os.path.basename(view)} (from {source}):")
        lines += [f"    {line}" for line in left_out(source, view)] + [""]

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{arguments.output}: {len(arguments.views)} views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
