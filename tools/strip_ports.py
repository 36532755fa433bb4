#!/usr/bin/env python3
# ============================================================================
# strip_ports.py
# Copy of a gatesyn netlist without some top outputs
# ============================================================================
"""Turn the named outputs of the top module into internal wires.

The equivalence job compares the RTL without its scan outputs, which the flow
rewires, so the netlist copy must lose them too.
"""

import argparse
import re


def strip(text, top, ports):
    header = re.compile(r"(module\s+%s\s*\()(.*?)(\);)" % re.escape(top), re.S)
    match = header.search(text)
    if match is None:
        raise SystemExit("strip_ports: no module %s" % top)
    names = [name.strip() for name in match.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit("strip_ports: %s has no port %s" % (top, ", ".join(missing)))
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:match.start(2)] + kept + text[match.end(2):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            raise SystemExit("strip_ports: no output declaration of %s" % port)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    arguments = parser.parse_args()
    with open(arguments.netlist) as handle:
        text = handle.read()
    with open(arguments.copy, "w") as handle:
        handle.write(strip(text, arguments.top, arguments.port))


if __name__ == "__main__":
    main()
