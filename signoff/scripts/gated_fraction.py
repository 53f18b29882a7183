#!/usr/bin/env python3
# ============================================================================
# gated_fraction.py    Share of clk_smp registers behind regional gates
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import netlist

GATE = re.compile(r"^u_clocks\.u_gate_(\w+)\.")
MUX = re.compile(r"^u_clocks\.u_mux_(\w+)\.")
REGIONS = ("sample", "correlator", "beam", "tracker")


def branch_of(design, instance, cell):
    """The gate or clock mux that drives a register's clock pin, by name,
    and the clock mux behind it."""
    owner, pin = design.source(design.net_of.get((instance, cell.clock_pins[0])))
    if owner in (None, "PORT", "CONST"):
        return f"{owner or 'undriven'} {pin}", None
    gate = GATE.match(owner)
    if gate and (design.cell(owner).clock_gate or owner.endswith(".u_nand")):
        # An integrated gate takes the clock on CLK; the NAND of a gate built
        # from a latch takes it on the input that a clock mux drives
        roots = [design.source(design.net_of.get((owner, pin)))[0] or ""
                 for pin in (["CLK"] if design.cell(owner).clock_gate else design.cell(owner).inputs())]
        muxes = [MUX.match(root) for root in roots if MUX.match(root)]
        if len(muxes) == 1:
            return gate.group(1), muxes[0].group(1)
        return gate.group(1), f"gate fed by {', '.join(roots)}"
    mux = MUX.match(owner)
    if mux:
        return "ungated", mux.group(1)
    return f"other {owner}", None


def main():
    parser = argparse.ArgumentParser(description="Gated share of the clk_smp registers in a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="aosta_tle")
    parser.add_argument("--limit", type=float, default=85.0, help="least gated share in percent")
    arguments = parser.parse_args()

    missing = [path for path in [arguments.netlist] + arguments.liberty if not os.path.isfile(path)]
    if missing:
        print(f"FAIL  gated fraction  missing {', '.join(missing)}")
        sys.exit(1)
    cells = netlist.read_liberty(arguments.liberty)
    design = netlist.Netlist(arguments.netlist, cells, arguments.top)

    counts = Counter()
    by_unit = defaultdict(Counter)
    strays = []
    spares = 0
    for name, instance in design.instances.items():
        cell = cells.get(instance.master)
        if cell is None or not cell.flop:
            continue

        # Spare registers are counted apart, because their clock pin is tied low
        if name.startswith("spare_"):
            spares += 1
            continue
        branch, root = branch_of(design, name, cell)
        if branch not in REGIONS + ("ungated",) or root not in ("smp", "host", "ring"):
            strays.append(f"{name}: {branch}" + (f" from {root}" if root else ""))
            continue
        if root != "smp":
            branch = f"clk_{root}"
        counts[branch] += 1
        by_unit[name.split(".")[0]][branch] += 1

    # Registers by unit and clock branch
    columns = REGIONS + ("ungated", "clk_host", "clk_ring")
    print(f"{'unit':<16}" + "".join(f"{column:>12}" for column in columns))
    for unit in sorted(by_unit):
        print(f"{unit:<16}" + "".join(f"{by_unit[unit][column] or '':>12}" for column in columns))
    print(f"{'total':<16}" + "".join(f"{counts[column]:>12}" for column in columns))
    print()

    gated = sum(counts[region] for region in REGIONS)
    total = gated + counts["ungated"]
    share = 100.0 * gated / total if total else 0.0
    for stray in strays[:10]:
        print(f"untraced clock: {stray}")
    if len(strays) > 10:
        print(f"untraced clock: {len(strays) - 10} more")
    print(f"spare registers: {spares}, left out of the count")

    passed = total > 0 and not strays and share >= arguments.limit
    print(f"{'PASS' if passed else 'FAIL'}  gated fraction  {gated} of {total} clk_smp registers "
          f"behind a regional gate, {share:.1f} % (limit {arguments.limit:.0f} %), "
          f"{len(strays)} clock pins untraced")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
