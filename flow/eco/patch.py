#!/usr/bin/env python3
# ============================================================================
# patch.py
# Functional patch, checked and written as Tcl
# ============================================================================

import argparse
import json
import re
import sys

REFERENCES = ("new", "driver", "pin", "port", "const", "clock")
SECTIONS = ("instances", "registers", "reconnect", "remove")


INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")


class PatchError(Exception):
    pass


def driver_cells(netlist, wanted):
    """Master and pin nets of the wanted instances of a synthesized netlist."""
    with open(netlist) as handle:
        text = handle.read()
    cells = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).lstrip("\\")
        if name in wanted:
            connections = [(pin, net.lstrip("\\")) for pin, net in CONNECTION.findall(match.group(3))]
            cells[name] = (match.group(1), connections)
    return cells


def word(text):
    text = str(text)
    if not text or any(character in text for character in "{}\n") or text.endswith("\\"):
        raise PatchError("name %r cannot be written as one Tcl word" % text)
    return "{%s}" % text


def drivers(value):
    if isinstance(value, dict) and isinstance(value.get("driver"), list) and len(value["driver"]) == 2:
        return [tuple(value["driver"])]
    return []


def reference(value, where, nets):
    if not isinstance(value, dict) or len(value) != 1:
        raise PatchError("%s: a reference holds exactly one of %s" % (where, ", ".join(REFERENCES)))
    kind, target = next(iter(value.items()))
    if kind not in REFERENCES:
        raise PatchError("%s: unknown reference %r" % (where, kind))
    if kind == "driver":
        if not isinstance(target, list) or len(target) != 2:
            raise PatchError("%s: a driver is [instance, output pin]" % where)
        # The driver as the release's synthesized netlist has it: the net on
        # the pin, the master and the other pins' nets, for a driver that
        # the flow has since removed
        name, pin = target
        if name not in nets or pin not in dict(nets[name][1]):
            raise PatchError("%s: driver %s/%s is not in the release's synthesized netlist" % (where, name, pin))
        master, connections = nets[name]
        others = " ".join("%s %s" % (word(other), word(net)) for other, net in connections if other != pin)
        return "{driver %s %s %s %s {%s}}" % (word(name), word(pin), word(dict(connections)[pin]), word(master), others)
    if kind == "pin":
        if not isinstance(target, list) or len(target) != 2:
            raise PatchError("%s: a pin is [instance, input pin]" % where)
        return "{pin %s %s}" % (word(target[0]), word(target[1]))
    if kind == "const":
        if target not in (0, 1):
            raise PatchError("%s: a constant is 0 or 1" % where)
    return "{%s %s}" % (kind, word(target))


def pins(entry, where, nets):
    if not isinstance(entry.get("pins"), dict) or not entry["pins"]:
        raise PatchError("%s: no pins" % where)
    return " ".join("%s %s" % (word(pin), reference(value, "%s pin %s" % (where, pin), nets))
                    for pin, value in sorted(entry["pins"].items()))


def convert(patch, kit, netlist):
    if patch.get("kit") != kit:
        raise PatchError("the patch is for kit %r, the layout for %r" % (patch.get("kit"), kit))
    unknown = sorted(set(patch) - set(SECTIONS) - {"kit"})
    if unknown:
        raise PatchError("unknown sections %s" % ", ".join(unknown))

    wanted = set()
    for section in ("instances", "registers"):
        for entry in patch.get(section, []):
            for value in (entry.get("pins") or {}).values():
                wanted.update(drivers(value))
    for entry in patch.get("reconnect", []):
        wanted.update(drivers(entry.get("net")))
    nets = driver_cells(netlist, {name for name, pin in wanted})

    names = set()
    lines = []
    for section in ("instances", "registers"):
        items = []
        for index, entry in enumerate(patch.get(section, [])):
            where = "%s %d" % (section, index)
            for key in ("name", "master"):
                if not entry.get(key):
                    raise PatchError("%s: no %s" % (where, key))
            if entry["name"] in names:
                raise PatchError("%s: name %s given twice" % (where, entry["name"]))
            names.add(entry["name"])
            fields = "name %s master %s pins {%s}" % (word(entry["name"]), word(entry["master"]), pins(entry, where, nets))
            if section == "registers":
                if not entry.get("clock"):
                    raise PatchError("%s: no clock" % where)
                fields += " clock %s" % word(entry["clock"])
            items.append("    {%s}" % fields)
        lines.append("set patch(%s) {\n%s\n}" % (section, "\n".join(items)))

    items = []
    for index, entry in enumerate(patch.get("reconnect", [])):
        where = "reconnect %d" % index
        for key in ("instance", "pin", "net"):
            if key not in entry:
                raise PatchError("%s: no %s" % (where, key))
        items.append("    {instance %s pin %s net %s}" % (word(entry["instance"]), word(entry["pin"]),
                                                       reference(entry["net"], where, nets)))
    lines.append("set patch(reconnect) {\n%s\n}" % "\n".join(items))

    removed = patch.get("remove", [])
    if len(set(removed)) != len(removed):
        raise PatchError("remove names a cell twice")
    lines.append("set patch(remove) {\n%s\n}" % "\n".join("    %s" % word(name) for name in removed))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("--netlist", required=True, help="the release's synthesized netlist")
    parser.add_argument("patch")
    parser.add_argument("output")
    arguments = parser.parse_args()
    try:
        with open(arguments.patch) as handle:
            patch = json.load(handle)
        lines = convert(patch, arguments.kit, arguments.netlist)
    except (OSError, ValueError, PatchError) as error:
        print("patch: %s: %s" % (arguments.patch, error), file=sys.stderr)
        return 1
    header = ["# Generated by flow/eco/patch.py from %s" % arguments.patch, "set patch(kit) %s" % word(arguments.kit)]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(header + lines) + "\n")
    counts = ", ".join("%d %s" % (len(patch.get(section, [])), section) for section in SECTIONS)
    print("patch: %s" % counts)
    return 0


if __name__ == "__main__":
    sys.exit(main())
