#!/usr/bin/env python3
# ============================================================================
# outline.py    Starting utilization and outline ratio of the core
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter

import netlist

# Targets of the specification
UTILIZATION = 46.0
RATIO       = 1.5


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def read_outline(path):
    """Die polygon and the rows of a DEF, in microns."""
    head = []
    with open(path) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS", "PINS", "NETS", "SPECIALNETS")):
                break
            head.append(line)
    text = "".join(head)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    if units is None or die is None:
        raise ValueError(f"{path}: no units or die area")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count, _, step, _ = match.groups()
        rows.append((site, int(x) / scale, int(y) / scale, int(count) * int(step) / scale, int(step) / scale))
    if not rows:
        raise ValueError(f"{path}: no rows")
    return points, rows


def read_spares(path):
    """Masters of the spare_ components of a DEF, by count."""
    spares = Counter()
    section = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                return spares
            elif section:
                spare = re.match(r"^\s*-\s+spare_\S+\s+(\S+)", line)
                if spare:
                    spares[spare.group(1)] += 1
    raise ValueError(f"{path}: no COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description="Starting utilization and outline ratio from a floorplan DEF.")
    parser.add_argument("floorplan_def", help="DEF of the floorplan or of any later stage")
    parser.add_argument("synthesized", help="synthesized netlist")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--top", default="aosta_tle")
    arguments = parser.parse_args()

    inputs = [arguments.floorplan_def, arguments.synthesized] + arguments.lefs
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        print(f"FAIL  outline  missing {', '.join(missing)}")
        sys.exit(1)
    sizes = read_sizes(arguments.lefs)
    points, rows = read_outline(arguments.floorplan_def)
    spares = read_spares(arguments.floorplan_def)
    design = netlist.Netlist(arguments.synthesized, {}, arguments.top)

    # Cell and macro area as the floorplan sums it, from the LEF outlines
    unknown = sorted({instance.master for instance in design.instances.values() if instance.master not in sizes})
    cell_area = macro_area = 0.0
    cells = macros = 0
    for instance in design.instances.values():
        if instance.master not in sizes:
            continue
        width, height = sizes[instance.master]
        if instance.master.startswith("sky130_sram_"):
            macro_area += width * height
            macros += 1
        else:
            cell_area += width * height
            cells += 1

    # Spare cells placed in the layout, by their LEF outlines
    unknown_spares = sorted(master for master in spares if master not in sizes)
    spare_area = sum(sizes[master][0] * sizes[master][1] * count
                     for master, count in spares.items() if master in sizes)

    # Core from the rows
    site_width = min(row[4] for row in rows)
    row_ys = sorted({row[2] for row in rows})
    row_height = min(b - a for a, b in zip(row_ys, row_ys[1:])) if len(row_ys) > 1 else 0.0
    core_x0 = min(row[1] for row in rows)
    core_x1 = max(row[1] + row[3] for row in rows)
    core_y0 = row_ys[0]
    core_y1 = row_ys[-1] + row_height
    width, height = core_x1 - core_x0, core_y1 - core_y0
    core_area = width * height
    utilization = 100.0 * (cell_area + macro_area) / core_area
    with_spares = 100.0 * (cell_area + spare_area + macro_area) / core_area
    ratio = width / height

    # The core is fixed in the floorplan settings at the size that release
    # 1.2's floorplan gave it, from the synthesized area at the target, with
    # each side short by up to one site or one row where whole sites and rows
    # were fitted. The logic's area must stay within that snapping, so the
    # tolerance is kept at one site and one row.
    snap = site_width / width + row_height / height
    utilization_tolerance = UTILIZATION * snap
    ratio_tolerance = RATIO * snap

    print("Floorplan area from the synthesized netlist and the floorplan's rows")
    print(f"{'item':<22}{'count':>8}{'area um2':>16}")
    print(f"{'standard cells':<22}{cells:>8}{cell_area:>16,.0f}")
    print(f"{'macros':<22}{macros:>8}{macro_area:>16,.0f}")
    print(f"{'spare cells, DEF':<22}{sum(spares.values()):>8}{spare_area:>16,.0f}")
    print(f"{'core':<22}{len(row_ys):>8}{core_area:>16,.0f}   {width:.2f} x {height:.2f} um, rows")
    print(f"site {site_width:.2f} um, row {row_height:.2f} um, snapping tolerance {100 * snap:.3f} % of the area")
    print()

    failures = 0

    def report(passed, name, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        failures += not passed

    report(not unknown and cells > 0 and macros == 10, "netlist cells",
           f"{cells} cells and {macros} macros with a LEF outline"
           + (f"; no LEF for {', '.join(unknown[:5])}" if unknown else ""))
    report(len(points) == 2 or (len(points) == 4 and len({x for x, _ in points}) == 2
                                   and len({y for _, y in points}) == 2), "rectangular outline",
           f"die {len(points)} corners")
    report(abs(utilization - UTILIZATION) <= utilization_tolerance, "starting utilization",
           f"{utilization:.3f} % (target {UTILIZATION:.0f} +- {utilization_tolerance:.3f} %)")
    report(abs(ratio - RATIO) <= ratio_tolerance, "outline ratio",
           f"{ratio:.4f}:1 (target {RATIO}:1 +- {ratio_tolerance:.4f})")
    if unknown_spares:
        report(False, "spare cells", f"no LEF for {', '.join(unknown_spares[:5])}")
    print(f"note  utilization with the spares  {with_spares:.3f} %, {sum(spares.values())} spare cells "
          f"of {spare_area:,.0f} um2 in the layout, not judged")

    print(f"{'FAIL' if failures else 'PASS'}  outline  {failures} of the limits missed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
