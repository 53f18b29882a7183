#!/usr/bin/env python3
# ============================================================================
# strip_ports.py    Output ports turned into inner wires of a netlist
# ============================================================================
"""Copy a structural netlist with some outputs of its top made inner wires.

    strip_ports.py INPUT OUTPUT TOP [PORT]...

Scan outputs carry the stitched chains in a layout netlist and the unstitched
ones in the RTL, so both sides of a functional proof drop them.
"""

import re
import sys


def strip(text, top, ports):
    header = re.search(rf"\bmodule\s+\\?{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"strip_ports: no module {top}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"strip_ports: {top} has no port {', '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)

    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
        body, count = declaration.subn(rf"\1wire\2{port};", body)
        if count != 1:
            raise SystemExit(f"strip_ports: no single output declaration of {port}")
        again = re.compile(rf"^\s*wire\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;\n", re.M)
        first = again.search(body)
        if first:
            body = body[:first.end()] + again.sub("", body[first.end():])

    opening = text[:header.start(1)]
    return f"{opening}{kept});{body}{text[end:]}"


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__.split("\n\n")[1].strip())
    source, target, top, *ports = sys.argv[1:]
    with open(source) as stream:
        text = stream.read()
    with open(target, "w") as stream:
        stream.write(strip(text, top, ports) if ports else text)


if __name__ == "__main__":
    main()
