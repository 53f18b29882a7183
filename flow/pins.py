#!/usr/bin/env python3
# ============================================================================
# pins.py    Port pins by interface edge
# ============================================================================

import fnmatch
import sys

import macros


# ----------------------------------------------------------------------------
# Edge rules
# ----------------------------------------------------------------------------
# Each edge has an anchor port, the ports that run from it in one direction
# and those that run from it in the other, nearest first.
WEST = ("clk_smp",
        ["smp_window", "smp_half", "smp_element*", "smp_data*", "smp_tag*", "smp_ready"],
        ["rst_smp_n", "dec_valid", "dec_ready", "dec_bit", "dec_last", "dec_error",
         "dec_channel*", "dec_tag*"])
EAST = ("clk_host",
        ["rpt_valid", "rpt_ready", "rpt_last", "rpt_data*"],
        ["rst_host_n"])
NORTH = ("clk_ring",
         ["rst_ring_n", "ring_in_valid", "ring_in_start", "ring_in_data*"],
         ["ring_out_valid", "ring_out_start", "ring_out_data*"])
SOUTH_TEST = ["clk_scan", "scan_en", "test_mode"]


def bits(ports, pattern):
    found = [name for name in ports if fnmatch.fnmatchcase(name, pattern)]
    return sorted(found, key=macros.natural_key)


def expand(ports, patterns):
    names = []
    for pattern in patterns:
        matched = bits(ports, pattern)
        if not matched:
            sys.exit(f"pins.py: no port matches {pattern}")
        names += matched
    return names


def spread(wanted, pitch, low, high):
    """Keeps pins in the given order at least one pitch apart inside the edge."""
    order = sorted(range(len(wanted)), key=lambda index: wanted[index])
    placed = [0.0] * len(wanted)
    position = low
    for index in order:
        position = max(wanted[index], position)
        placed[index] = position
        position += pitch
    overflow = position - pitch - high
    if overflow > 0:
        for index in order:
            placed[index] -= overflow
    if min(placed) < low:
        sys.exit("pins.py: an edge has more pins than room")
    return placed


# ----------------------------------------------------------------------------
# Positions
# ----------------------------------------------------------------------------
def anchored(ports, rule, centre, pitch, first_sign):
    anchor, first, second = rule
    names = [anchor]
    wanted = [centre]
    for offset, name in enumerate(expand(ports, first), start=1):
        names.append(name)
        wanted.append(centre + first_sign * offset * pitch)
    for offset, name in enumerate(expand(ports, second), start=1):
        names.append(name)
        wanted.append(centre - first_sign * offset * pitch)
    return names, wanted


def chain_pins(plan, chains):
    """Scan pin pairs over the extent of each chain's clock domain."""
    core_x0, _, core_x1, _ = plan.core
    columns = {column.name: column for column in plan.columns}
    domain_span = {
        "clk_smp": (core_x0, columns["tracker"].right),
        "clk_host": (columns["east channel"].x, core_x1),
    }
    correlator = columns["correlator"]
    ring_x = correlator.x + correlator.width / 2.0
    domain_span["clk_ring"] = (ring_x, ring_x)

    wanted = {}
    index = 0
    for domain, count in chains:
        low, high = domain_span[domain]
        for slot in range(count):
            x = low + (slot + 0.5) * (high - low) / count
            wanted[f"scan_in[{index}]"] = x
            wanted[f"scan_out[{index}]"] = x + 0.5
            index += 1
    return wanted


def pin_positions(plan):
    settings = plan.settings
    ports = [name for name, _ in plan.ports]
    pitch = settings["pin_pitch"]
    die_x0, die_y0, die_x1, die_y1 = plan.die
    core_x0, core_y0, core_x1, core_y1 = plan.core
    middle = (core_y0 + core_y1) / 2.0
    horizontal = settings["pin_layer_horizontal"]
    vertical = settings["pin_layer_vertical"]
    pins = []

    for rule, x in ((WEST, die_x0), (EAST, die_x1)):
        names, wanted = anchored(ports, rule, middle, pitch, +1)
        placed = spread(wanted, pitch, core_y0, core_y1)
        pins += [(name, horizontal, x, y) for name, y in zip(names, placed)]

    columns = {column.name: column for column in plan.columns}
    correlator = columns["correlator"]
    names, wanted = anchored(ports, NORTH, correlator.x + correlator.width / 2.0, pitch, -1)
    placed = spread(wanted, pitch, core_x0, core_x1)
    pins += [(name, vertical, x, die_y1) for name, x in zip(names, placed)]

    words = settings["scan_chains"].split()
    chains = [(words[i], int(words[i + 1])) for i in range(0, len(words), 2)]
    wanted = chain_pins(plan, chains)
    test_names = expand(ports, SOUTH_TEST)
    for offset, name in enumerate(test_names):
        wanted[name] = core_x0 + settings["west_channel"] / 2.0 + offset * pitch
    names = list(wanted)
    placed = spread([wanted[name] for name in names], pitch, core_x0, core_x1)
    pins += [(name, vertical, x, die_y0) for name, x in zip(names, placed)]

    placed_names = {pin[0] for pin in pins}
    strays = [name for name in ports if name not in placed_names]
    if strays:
        sys.exit(f"pins.py: ports with no edge: {' '.join(strays)}")
    return pins


def tcl(pins):
    lines = ["# Pins by interface edge"]
    for name, layer, x, y in pins:
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} "
                     f"-location {{{x:.3f} {y:.3f}}} -force_to_die_boundary")
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pins.py FLOORPLAN_FACTS SETTINGS_TCL")
    settings = macros.read_settings(sys.argv[2])
    plan = macros.plan_columns(macros.read_facts(sys.argv[1], settings))
    sys.stdout.write(tcl(pin_positions(plan)))


if __name__ == "__main__":
    main()
