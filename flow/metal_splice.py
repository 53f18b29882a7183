#!/usr/bin/env python3
# ============================================================================
# metal_splice.py    Routed changed nets into the edited DEF
# ============================================================================

import argparse
import re
import sys


def sections(text):
    """Start and end offsets of each top-level section by keyword."""
    found = {}
    for match in re.finditer(r"^(VIAS|NONDEFAULTRULES|SPECIALNETS|NETS) \d+ ;\n", text, re.M):
        keyword = match.group(1)
        end = re.compile(rf"^END {keyword}\n", re.M).search(text, match.end())
        if end is None:
            sys.exit(f"splice: no END {keyword}")
        found[keyword] = (match.start(), match.end(), end.start(), end.end())
    return found


def entries(body):
    """Entries of a DEF section body by name, each with its own text."""
    result = {}
    order = []
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", body, re.M | re.S):
        result[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return result, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited")
    parser.add_argument("routed")
    parser.add_argument("nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    edited = open(args.edited).read()
    routed = open(args.routed).read()
    changed = [line.strip() for line in open(args.nets) if line.strip()]
    changed = {name.replace("[", "\\[").replace("]", "\\]") if "\\[" not in name else name
               for name in changed}

    edited_sections = sections(edited)
    routed_sections = sections(routed)

    # Via definitions that the router added
    _, via_start, via_end, _ = edited_sections["VIAS"]
    edited_vias, _ = entries(edited[via_start:via_end])
    routed_vias, routed_order = {}, []
    if "VIAS" in routed_sections:
        _, routed_start, routed_end, _ = routed_sections["VIAS"]
        routed_vias, routed_order = entries(routed[routed_start:routed_end])
    added_vias = [name for name in routed_order if name not in edited_vias]

    # Nets of the change, as routed
    _, start, end, _ = routed_sections["NETS"]
    routed_nets, _ = entries(routed[start:end])
    _, start, end, _ = edited_sections["NETS"]
    body = edited[start:end]
    edited_nets, order = entries(body)
    missing = sorted(name for name in changed if name not in routed_nets or name not in edited_nets)
    if missing:
        sys.exit(f"splice: changed nets missing from a DEF: {' '.join(missing)}")

    pieces = []
    position = 0
    replaced = 0
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", body, re.M | re.S):
        name = match.group(1)
        if name in changed:
            pieces.append(body[position:match.start()])
            pieces.append(routed_nets[name])
            position = match.end()
            replaced += 1
    pieces.append(body[position:])
    nets_body = "".join(pieces)

    # Reassemble, later sections first so that earlier offsets hold
    text = edited[:start] + nets_body + edited[end:]
    if added_vias:
        head, via_start, via_end, _ = edited_sections["VIAS"]
        count = len(edited_vias) + len(added_vias)
        added = "".join(routed_vias[name].rstrip("\n") + "\n" for name in added_vias)
        text = (text[:head] + f"VIAS {count} ;\n" + text[via_start:via_end] + added + text[via_end:])
    open(args.out, "w").write(text)
    print(f"splice: {replaced} nets replaced, {len(added_vias)} via definitions added")


if __name__ == "__main__":
    main()
