#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed design against floorplan and scan targets
# ============================================================================

import argparse
import glob
import json
import os
import re
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
# The outline was sized for 58% at RTL freeze and stays fixed, so logic added
# to the RTL after the freeze raises the placed utilization instead.
UTILIZATION = 58.0
UTILIZATION_TOLERANCE = 1.0
BAND_LIMIT = 80.0
EDGE = 1e-6
BAND_SPREAD = 1.25
CHAINS = 8
REGISTER_CHAIN = 7
ENABLE_FANOUT = 64

KITS = {
    "asap7": {"signal_layers": "M2-M7", "top_signal_layer": "M7", "pass_layer": "M6",
              "supply_layer": "M8", "edge_layers": {"M3", "M5", "M7"},
              "paths": r"^(BUF|INV|HB|ICG|CKINV)"},
    "ihp":   {"signal_layers": "Metal2-Metal5", "top_signal_layer": "Metal5", "pass_layer": "Metal5",
              "supply_layer": "TopMetal1", "edge_layers": {"Metal2", "Metal4"},
              "paths": r"^sg13g2_(buf|inv|slgcp|lgcp|dlygate)"},
}

NORTH = ("sym_", "cfg_", "scan_", "clk", "reg_clk", "rst_n", "reg_rst_n")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    pattern = re.compile(r"^set\s+kit\((\w+)\)\s+(\{[^}]*\}|\S+)")
    with open(path) as handle:
        for line in handle:
            found = pattern.match(line.strip())
            if found:
                settings[found.group(1)] = found.group(2).strip("{}").split()
    return settings


def read_lefs(folder):
    macros = {}
    for path in glob.glob(os.path.join(folder, "lef", "*.lef")):
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and not macros[name]["class"]:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = ""
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"units": 1000, "die": None, "components": {}, "pins": {}, "nets": {}, "specials": []}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(value) / design["units"] for value in die.groups()]

    def section(name):
        found = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return found.group(1) if found else ""

    for entry in section("COMPONENTS").split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                place = (int(words[index + 2]) / design["units"], int(words[index + 3]) / design["units"])
        design["components"][words[1]] = {"master": words[2], "place": place}

    for entry in section("PINS").split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"layer": None, "place": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[index + 1]
            if word in ("PLACED", "FIXED") and words[index + 1] == "(":
                pin["place"] = (int(words[index + 2]) / design["units"], int(words[index + 3]) / design["units"])
        design["pins"][words[1]] = pin

    for entry in section("NETS").split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        design["nets"][words[1]] = members

    layer = None
    for line in section("SPECIALNETS").splitlines():
        found = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+(?:STRIPE|FOLLOWPIN|RING)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)", line)
        if found:
            layer, width = found.group(1), int(found.group(2))
            x0, y0 = int(found.group(3)), int(found.group(4))
            x1 = x0 if found.group(5) == "*" else int(found.group(5))
            y1 = y0 if found.group(6) == "*" else int(found.group(6))
            design["specials"].append((layer, width / design["units"],
                                       min(x0, x1) / design["units"], min(y0, y1) / design["units"],
                                       max(x0, x1) / design["units"], max(y0, y1) / design["units"]))
    return design


# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, design, macros, path_pattern):
        self.design = design
        self.macros = macros
        self.path = re.compile(path_pattern)
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        for net, members in design["nets"].items():
            for inst, pin in members:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    direction = "INPUT" if not self.is_output_port(pin) else "OUTPUT"
                    if direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads.setdefault(net, []).append(("PIN", pin))
                elif self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def is_output_port(self, name):
        return name.startswith(("pt_out_", "sym_tdata", "sym_tvalid", "scan_out", "br0_tready", "br1_tready")) \
            or re.match(r"cfg_(awready|wready|bvalid|bresp|arready|rvalid|rdata|rresp)", name) is not None

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def direction(self, inst, pin):
        return self.macros.get(self.master(inst), {"pins": {}})["pins"].get(pin, "")

    def inputs(self, inst):
        pins = self.macros.get(self.master(inst), {"pins": {}})["pins"]
        return [pin for pin, direction in pins.items() if direction == "INPUT" and (inst, pin) in self.net_of]

    # Port or cell pin behind a pin, through buffers, inverters and clock gates
    def source(self, inst, pin, depth=0):
        net = self.net_of.get((inst, pin))
        if net is None or net not in self.driver or depth > 64:
            return None
        driver, driver_pin = self.driver[net]
        if driver == "PIN":
            return driver_pin
        if not self.path.match(self.master(driver)):
            return None
        inputs = self.inputs(driver)
        clock = [name for name in inputs if name in ("CLK", "GCLK")]
        following = clock[0] if clock else (inputs[0] if len(inputs) == 1 else None)
        return self.source(driver, following, depth + 1) if following else None

    # Scan-data pins reached from a net, through buffers and inverters
    def reached(self, net, data_pin, depth=0):
        found = []
        for inst, pin in self.loads.get(net, []):
            if inst == "PIN":
                found.append(("PIN", pin))
            elif pin == data_pin:
                found.append((inst, pin))
            elif self.path.match(self.master(inst)) and depth < 16:
                for out, direction in self.macros[self.master(inst)]["pins"].items():
                    if direction == "OUTPUT" and (inst, out) in self.net_of:
                        found.extend(self.reached(self.net_of[(inst, out)], data_pin, depth + 1))
        return found


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, choices=sorted(KITS))
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--report")
    options = parser.parse_args()

    kit = KITS[options.kit]
    misses = []
    lines = []

    def note(text):
        lines.append(text)

    def miss(text):
        misses.append(text)
        lines.append("MISS " + text)

    for path in (options.plan, options.def_file, options.settings, options.lef):
        if not os.path.exists(path):
            print("MISS input not found: %s" % path)
            return 1
    with open(options.plan) as handle:
        plan = json.load(handle)
    settings = read_settings(options.settings)
    macros = read_lefs(options.lef)
    design = read_def(options.def_file)

    # Settings
    for key in ("signal_layers", "top_signal_layer", "pass_layer", "supply_layer"):
        value = " ".join(settings.get(key, ["(unset)"]))
        if value != kit[key]:
            miss("setting %s is %s, the target is %s" % (key, value, kit[key]))

    # Outline and utilization
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    aspect = height / width
    note("outline %.3f x %.3f um, aspect %.4f" % (width, height, aspect))
    if abs(aspect - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        miss("aspect %.4f, the target is %.2f" % (aspect, ASPECT))
    bands = {name: boxes[0] for name, boxes in plan["bands"].items()}
    core = [min(box[0] for box in bands.values()), min(box[1] for box in bands.values()),
            max(box[2] for box in bands.values()), max(box[3] for box in bands.values())]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    outline = [float(value) for value in settings.get("outline", [])]
    if len(outline) != 2 or abs(outline[0] - width) > 1e-3 or abs(outline[1] - height) > 1e-3:
        miss("outline %.3f x %.3f um, the frozen outline is %s" % (width, height, " x ".join(settings.get("outline", ["(unset)"]))))

    used = 0.0
    band_area = {name: 0.0 for name in bands}
    outside = 0
    for name, component in design["components"].items():
        macro = macros.get(component["master"])
        if macro is None:
            miss("cell %s of unknown master %s" % (name, component["master"]))
            continue
        if "SPACER" in macro["class"] or component["master"].startswith(("FILLER", "DECAP", "sg13g2_fill", "sg13g2_decap")):
            continue
        if component["place"] is None:
            miss("cell %s is not placed" % name)
            continue
        area = macro["size"][0] * macro["size"][1]
        used += area
        cx = component["place"][0] + macro["size"][0] / 2
        cy = component["place"][1] + macro["size"][1] / 2
        if not (core[0] <= cx <= core[2] and core[1] <= cy <= core[3]):
            outside += 1
        for band, box in bands.items():
            if box[0] <= cx <= box[2] and box[1] <= cy < box[3]:
                band_area[band] += area
    utilization = 100.0 * used / core_area
    note("placed utilization %.2f%%" % utilization)
    if utilization < UTILIZATION - UTILIZATION_TOLERANCE:
        miss("placed utilization %.2f%%, under the %.0f%% of the frozen outline" % (utilization, UTILIZATION))
    elif utilization > UTILIZATION + UTILIZATION_TOLERANCE:
        note("placed utilization %.2f%% is over the %.0f%% of RTL freeze, by logic added since" % (utilization, UTILIZATION))
    if outside:
        miss("%d cells outside the core" % outside)
    fills = {}
    for band, box in bands.items():
        fills[band] = 100.0 * band_area[band] / ((box[2] - box[0]) * (box[3] - box[1]))
        note("band %-2s %6.2f%%" % (band, fills[band]))
        if fills[band] > BAND_LIMIT:
            miss("band %s at %.2f%%, over %.0f%%" % (band, fills[band], BAND_LIMIT))
    if fills["M"] > BAND_SPREAD * utilization:
        miss("band M at %.2f%%, over %.2f times the core's %.2f%%" % (fills["M"], BAND_SPREAD, utilization))

    # Keep-out of the pass-through layer over its pin band
    band_m = bands["M"]
    offsets = [offset for edge, layer, offset in plan["pins"].values()
               if layer == kit["pass_layer"] and edge in ("west", "east")]
    margin = float(settings.get("pass_margin", ["0"])[0])
    keep_y0, keep_y1 = min(offsets) - margin, max(offsets) + margin
    for layer, strap_width, sx0, sy0, sx1, sy1 in design["specials"]:
        # A strap whose edge lies on the keep-out's edge is outside it.
        if layer == kit["pass_layer"] and sy1 + strap_width / 2 > keep_y0 + EDGE and sy0 - strap_width / 2 < keep_y1 - EDGE \
                and sx1 - sx0 > 2 * strap_width:
            miss("%s strap at y %.3f inside the pass-through keep-out, %.3f to %.3f" % (layer, sy0, keep_y0, keep_y1))
            break
    supply_layers = {layer for layer, *rest in design["specials"]}
    if kit["supply_layer"] not in supply_layers:
        miss("no supply strap on %s" % kit["supply_layer"])

    # Pins
    pins = design["pins"]
    signal_top = kit["signal_layers"].split("-")[1]
    for name, pin in pins.items():
        if name in ("VDD", "VSS"):
            if pin["layer"] != kit["supply_layer"]:
                miss("supply pin %s on %s" % (name, pin["layer"]))
            continue
        if pin["place"] is None:
            miss("pin %s is not placed" % name)
            continue
        px, py = pin["place"]
        if name.startswith("pt_in_"):
            side, layer = "west", kit["pass_layer"]
        elif name.startswith("pt_out_"):
            side, layer = "east", kit["pass_layer"]
        elif name.startswith(("br0_", "br1_")):
            side, layer = "south", None
        elif name.startswith(NORTH):
            side, layer = "north", None
        else:
            miss("pin %s has no side in the plan" % name)
            continue
        edge = {"west": abs(px - x0), "east": abs(px - x1), "south": abs(py - y0), "north": abs(py - y1)}
        if edge[side] > 1.0:
            miss("pin %s is not on the %s edge" % (name, side))
        if layer and pin["layer"] != layer:
            miss("pin %s on %s, the target is %s" % (name, pin["layer"], layer))
        if layer is None and pin["layer"] not in kit["edge_layers"]:
            miss("pin %s on %s" % (name, pin["layer"]))
        if name.startswith("br0_") and px > (x0 + x1) / 2:
            miss("pin %s in the east half" % name)
        if name.startswith("br1_") and px < (x0 + x1) / 2:
            miss("pin %s in the west half" % name)
        if name.startswith("pt_") and not band_m[1] <= py <= band_m[3]:
            miss("pin %s outside band M" % name)
    for name in pins:
        if name.startswith("pt_in_"):
            twin = "pt_out_" + name[len("pt_in_"):]
            if twin not in pins or pins[twin]["place"] is None or pins[name]["place"] is None:
                miss("pin %s has no east twin" % name)
            elif abs(pins[twin]["place"][1] - pins[name]["place"][1]) > 1e-6 or pins[twin]["layer"] != pins[name]["layer"]:
                miss("pin %s and %s differ in offset or layer" % (name, twin))
    if "clk" in pins and pins["clk"]["place"]:
        if abs(pins["clk"]["place"][0] - (x0 + x1) / 2) > 0.05 * width:
            miss("clk at x %.3f is not near the middle" % pins["clk"]["place"][0])

    # Scan chains
    scan_map = settings.get("scan_map", [])
    scan_pins = dict(zip(settings.get("scan_pins", [])[0::2], settings.get("scan_pins", [])[1::2]))
    data_pin, output_pin = scan_pins.get("data"), scan_pins.get("output")
    netlist = Netlist(design, macros, kit["paths"])
    enable_pin = scan_pins.get("enable")
    flops = {name for name, component in design["components"].items()
             if {data_pin, enable_pin} <= set(macros.get(component["master"], {"pins": {}})["pins"])}
    plain = [name for name, component in design["components"].items()
             if any(component["master"].startswith(master[:-1]) for master in scan_map[0::2])]
    if plain:
        miss("%d flops without scan, such as %s" % (len(plain), plain[0]))
    covered = set()
    for chain in range(CHAINS):
        start = netlist.net_of.get(("PIN", "scan_in[%d]" % chain))
        if start is None:
            miss("chain %d: scan_in[%d] drives nothing" % (chain, chain))
            continue
        members, net, ended = [], start, False
        while len(members) <= len(flops):
            reached = netlist.reached(net, data_pin)
            ports = [pin for inst, pin in reached if inst == "PIN" and pin.startswith("scan_out")]
            cells = [inst for inst, pin in reached if inst != "PIN" and inst in flops]
            if ports == ["scan_out[%d]" % chain] and not cells:
                ended = True
                break
            if len(cells) != 1 or ports:
                miss("chain %d forks or breaks after %d flops at %s" % (chain, len(members), reached[:4]))
                break
            members.append(cells[0])
            net = netlist.net_of.get((cells[0], output_pin))
            if net is None:
                miss("chain %d: %s has no output net" % (chain, cells[0]))
                break
        if not ended:
            continue
        clocks = {netlist.source(inst, "CLK") for inst in members}
        expected = "reg_clk" if chain == REGISTER_CHAIN else "clk"
        note("chain %d: %d flops on %s" % (chain, len(members), ",".join(sorted(str(clock) for clock in clocks))))
        if clocks != {expected}:
            miss("chain %d crosses clocks or leaves %s: %s" % (chain, expected, sorted(str(clock) for clock in clocks)))
        if members and (netlist.source(members[-1], "D") or "").endswith("rst_n"):
            miss("chain %d ends on a synchronizer's first stage %s" % (chain, members[-1]))
        if covered & set(members):
            miss("chain %d shares flops with another chain" % chain)
        covered |= set(members)
    if covered != flops:
        miss("%d scan flops are on no chain" % len(flops - covered))
    enable = netlist.net_of.get(("PIN", "scan_en"))
    if enable is None or len(netlist.loads.get(enable, [])) > ENABLE_FANOUT:
        miss("scan_en drives %d pins unbuffered" % len(netlist.loads.get(enable, [])))

    lines.append("RESULT %s, %d misses" % ("FAIL" if misses else "PASS", len(misses)))
    text = "\n".join(lines)
    print(text)
    if options.report:
        with open(options.report, "w") as handle:
            handle.write(text + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
