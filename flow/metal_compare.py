#!/usr/bin/env python3
# ============================================================================
# metal_compare.py    Nets and layers that a metal-only change touched
# ============================================================================

import argparse
import re
import sys

VIA_LAYERS = {"L1M1": ("li1", "mcon", "met1"), "M1M2": ("met1", "via", "met2"), "M2M3": ("met2", "via2", "met3"),
              "M3M4": ("met3", "via3", "met4"), "M4M5": ("met4", "via4", "met5")}
LAYERS = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]


def section(text, keyword, path):
    start = re.search(rf"^{keyword} \d+ ;$", text, re.M)
    end = re.search(rf"^END {keyword}$", text, re.M)
    if not start or not end:
        sys.exit(f"FAIL  compare  {path} has no {keyword} section")
    return text[start.end():end.start()]


def nets(text, path):
    body = section(text, "NETS", path)
    found = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", body, re.M | re.S):
        found[match.group(1)] = match.group(0)
    declared = int(re.search(r"^NETS (\d+) ;$", text, re.M).group(1))
    if len(found) != declared:
        sys.exit(f"FAIL  compare  {path}: NETS declares {declared}, {len(found)} read")
    return found


def layers(entry, vias):
    """Layers of a net's wiring: its segments, and every layer of its vias."""
    used = set(re.findall(r"(?:ROUTED|NEW)\s+(li1|met\d)\b", entry))
    for name in re.findall(r"\)\s+([A-Za-z]\w*)", entry):
        if name in ("NEW", "RECT", "MASK", "VIRTUAL", "SHAPE", "STYLE"):
            continue
        stack = vias.get(name) or next((layers for prefix, layers in VIA_LAYERS.items()
                                        if name.startswith(prefix)), None)
        if stack is None:
            sys.exit(f"FAIL  compare  via {name} of unknown layers")
        used.update(stack)
    return used


def via_definitions(text):
    """Layers of the vias that the DEF defines itself."""
    found = {}
    if not re.search(r"^VIAS \d+ ;$", text, re.M):
        return found
    body = section(text, "VIAS", "DEF")
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", body, re.M | re.S):
        found[match.group(1)] = tuple(sorted(set(re.findall(r"\b(li1|mcon|met\d|via\d?)\b", match.group(2)))))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("nets", help="nets that the change routed again, one a line")
    arguments = parser.parse_args()

    base_text = open(arguments.base).read()
    changed_text = open(arguments.changed).read()
    listed = {line.strip() for line in open(arguments.nets) if line.strip()}
    if not listed:
        sys.exit("FAIL  compare  the change lists no net")

    faults = []
    for keyword in ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES"):
        if section(base_text, keyword, arguments.base) != section(changed_text, keyword, arguments.changed):
            faults.append(f"the {keyword} sections differ")

    vias = via_definitions(base_text)
    vias.update(via_definitions(changed_text))
    before = nets(base_text, arguments.base)
    after = nets(changed_text, arguments.changed)
    differing = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    unlisted = [name for name in differing if name not in listed]
    for name in unlisted:
        faults.append(f"net {name} differs but the change does not list it")

    touched = set()
    print(f"{'net':<40}{'layers before':<52}layers after")
    for name in differing:
        old = layers(before.get(name, ""), vias)
        new = layers(after.get(name, ""), vias)
        touched |= old | new
        print(f"{name:<40}{' '.join(sorted(old, key=LAYERS.index)) or '-':<52}"
              f"{' '.join(sorted(new, key=LAYERS.index)) or '-'}")
    print()
    print(f"nets routed again   {len(differing)}, of which {len(unlisted)} not listed by the change")
    print(f"layers changed      {' '.join(layer for layer in LAYERS if layer in touched)}")
    print(f"layers unchanged    {' '.join(layer for layer in LAYERS if layer not in touched)}")

    for fault in faults:
        print(f"FAIL  compare  {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS  compare  only the {len(differing)} listed nets differ")


if __name__ == "__main__":
    main()
