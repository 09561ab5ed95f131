#!/usr/bin/env python3
"""Hold a placed slice and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
import tomllib
from collections import defaultdict

UTILIZATION_TOLERANCE = 3.0
WEST_PREFIXES = ("req_",)
METAL = re.compile(r"^M(\d+)$")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}, "block": False}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL", "x": []}
            elif pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                masters[name]["pins"][pin]["use"] = words[1]
            elif pin and words[0] == "RECT":
                masters[name]["pins"][pin]["x"] += [float(words[1]), float(words[3])]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "nets": {}}
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        left, bottom = float(x) / scale, float(y) / scale
        design["rows"].append((left, bottom, left + int(count) * float(step) / scale))
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S).group(0)
    for name, master, status, x, y, orient in re.findall(
            r"^\s+- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", section, re.M):
        design["components"][name] = (master, float(x) / scale, float(y) / scale, orient)
    for name in re.findall(r"^\s+- (\S+) (\S+) ;", section, re.M):
        design["components"].setdefault(name[0], (name[1], None, None, None))
    section = re.search(r"^PINS.*?^END PINS", text, re.M | re.S).group(0)
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        design["pins"][name] = {
            "layers": layers,
            "use": use.group(1) if use else "SIGNAL",
            "at": (float(place.group(1)) / scale, float(place.group(2)) / scale) if place else None,
        }
    blockages = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        for box in re.findall(r"PLACEMENT RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", blockages.group(0)):
            design["blockages"].append([float(v) / scale for v in box])
    section = re.search(r"^NETS.*?^END NETS", text, re.M | re.S).group(0)
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", entry)
    return design


def footprint(masters, master, x, y, orient):
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def pin_edge(masters, master, orient):
    """The side that a macro's signal pins face, for macros with pins on one vertical edge."""
    width = masters[master]["size"][0]
    xs = [x for pin in masters[master]["pins"].values() if pin["use"] == "SIGNAL" for x in pin["x"]]
    west = max(xs) < width / 2
    if orient in ("FN", "S"):
        west = not west
    return "west" if west else "east"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    limits = tomllib.load(open(arguments.limits, "rb"))
    masters = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    failures = []
    die = design["die"]
    halo = float(settings["MACRO_HALO"])

    # routing layers against the specification
    routing = limits.get("routing", {})
    if settings["MAX_ROUTING_LAYER"] != routing.get("top_layer"):
        failures.append(f"top routing layer {settings['MAX_ROUTING_LAYER']}, the limits say {routing.get('top_layer')}")
    if settings["SUPPLY_PIN_LAYER"] != routing.get("top_supply_layer"):
        failures.append(f"supply pins on {settings['SUPPLY_PIN_LAYER']}, the limits say {routing.get('top_supply_layer')}")
    lowest = int(METAL.match(settings["MIN_ROUTING_LAYER"]).group(1))
    highest = int(METAL.match(settings["MAX_ROUTING_LAYER"]).group(1))

    # pins: sides and layers
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            if set(pin["layers"]) != {settings["SUPPLY_PIN_LAYER"]}:
                failures.append(f"supply pin {name} on {sorted(set(pin['layers']))}")
            continue
        for layer in pin["layers"]:
            number = METAL.match(layer)
            if not number or not lowest <= int(number.group(1)) <= highest:
                failures.append(f"pin {name} on {layer}, outside {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}")
        if pin["at"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        x, y = pin["at"]
        side = "west" if abs(x - die[0]) < 0.5 else "east" if abs(x - die[2]) < 0.5 else "south or north"
        wanted = "west" if name.startswith(WEST_PREFIXES) else "east"
        if side != wanted:
            failures.append(f"pin {name} on the {side} edge, wanted {wanted}")

    # utilization, strips and keep-outs
    cells = {}
    macros = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master not in masters:
            failures.append(f"{name} has no LEF view ({master})")
            continue
        if x is None:
            failures.append(f"{name} is not placed")
            continue
        box = footprint(masters, master, x, y, orient)
        (macros if masters[master]["block"] else cells)[name] = (master, box, orient)
    rows = design["rows"]
    heights = sorted({round(r[1], 3) for r in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    core = (min(r[0] for r in rows), heights[0], max(r[2] for r in rows), heights[-1] + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum((b[2] - b[0]) * (b[3] - b[1]) for _, b, _ in list(cells.values()) + list(macros.values()))
    utilization = 100.0 * used / core_area
    target = float(settings["CORE_UTILIZATION"])
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization {utilization:.1f}%, target {target:.0f}% +- {UTILIZATION_TOLERANCE:.0f}")
    narrow = [r for r in rows if r[2] - r[0] < float(settings["MIN_STRIP"]) - 1e-6]
    if narrow:
        failures.append(f"{len(narrow)} rows narrower than {settings['MIN_STRIP']} um, first at ({narrow[0][0]:.2f}, {narrow[0][1]:.2f})")

    keep_outs = [("blockage", b) for b in design["blockages"]]
    keep_outs += [(f"halo of {n}", (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)) for n, (_, b, _) in macros.items()]
    column_bottom = min((b[1] for _, b, _ in macros.values()), default=core[1])
    column_top = max((b[3] for _, b, _ in macros.values()), default=core[3])
    for name, (_, box, _) in macros.items():
        for kind, area in ((("sliver below", (box[0], core[1], box[2], column_bottom)),
                            ("sliver above", (box[0], column_top, box[2], core[3])))):
            if area[3] > area[1] and not any(b[0] <= area[0] + 1e-6 and b[2] >= area[2] - 1e-6 and b[1] <= area[1] + 1e-6
                                             and b[3] >= area[3] - 1e-6 for b in design["blockages"]):
                failures.append(f"{kind} {name} has no placement blockage")
    intruders = defaultdict(int)
    for name, (_, box, _) in cells.items():
        for kind, area in keep_outs:
            if overlap(box, area):
                intruders[kind] += 1
    for kind, count in sorted(intruders.items()):
        failures.append(f"{count} cells in the {kind}")

    # macros: apart, and facing a row of cells
    names = sorted(macros)
    for index, name in enumerate(names):
        master, box, orient = macros[name]
        for other in names[index + 1:]:
            if overlap(box, macros[other][1]):
                failures.append(f"macros {name} and {other} overlap")
        edge = pin_edge(masters, master, orient)
        x = box[0] - halo - 0.1 if edge == "west" else box[2] + halo + 0.1
        facing = any(r[0] <= x <= r[2] and box[1] <= r[1] <= box[3] for r in rows)
        if not facing:
            failures.append(f"macro {name} ({orient}) faces {edge} with no cell rows there")

    # scan chains
    readers = defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            master = design["components"].get(instance, (None,))[0]
            direction = masters.get(master, {}).get("pins", {}).get(pin, {}).get("direction")
            if instance != "PIN" and direction != "OUTPUT":
                readers[net].append((instance, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            net_of[connection] = net
    flops = {n for n, c in design["components"].items() if c[0].startswith("SDFH")}
    plain = [n for n, c in design["components"].items() if re.match(r"^(DFF|DHL|DLL)", c[0])]
    if plain:
        failures.append(f"{len(plain)} flops or latches without scan, first {plain[0]}")
    def reach(net, port):
        """Scan flops whose SI a net reaches through buffers and inverters, and whether it reaches the port."""
        found, at_port, pending = [], False, [net]
        while pending:
            net = pending.pop()
            at_port |= ("PIN", port) in design["nets"].get(net, [])
            for instance, pin in readers.get(net, []):
                master = design["components"][instance][0]
                if pin == "SI" and instance in flops:
                    found.append(instance)
                elif master.startswith(("BUF", "HB", "INV")):
                    pending.append(net_of.get((instance, "Y")))
        return found, at_port

    chained = set()
    lengths = []
    for chain in range(int(settings["SCAN_CHAINS"])):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        while True:
            nexts, at_port = reach(net, f"scan_out[{chain}]")
            if at_port and not nexts:
                break
            if len(nexts) != 1 or nexts[0] in chained:
                failures.append(f"scan chain {chain} breaks after {length} flops")
                break
            chained.add(nexts[0])
            length += 1
            net = net_of.get((nexts[0], "QN"))
        lengths.append(length)
    if flops - chained:
        failures.append(f"{len(flops - chained)} scan flops on no chain")
    if lengths and max(lengths) - min(lengths) > max(1, 0.05 * max(lengths)):
        failures.append(f"unbalanced scan chains {lengths}")
    enable_loads = set()
    pending = [(net_of.get(("PIN", "scan_en")), False)]
    while pending:
        net, inverted = pending.pop()
        for instance, pin in readers.get(net, []):
            master = design["components"][instance][0]
            if pin == "SE" and not inverted:
                enable_loads.add(instance)
            elif master.startswith(("BUF", "HB")):
                pending.append((net_of.get((instance, "Y")), inverted))
            elif master.startswith("INV"):
                pending.append((net_of.get((instance, "Y")), not inverted))
    if flops - enable_loads:
        failures.append(f"{len(flops - enable_loads)} scan flops whose SE is not fed from scan_en through buffers and inverter pairs")

    print(f"utilization {utilization:.1f}%, {len(macros)} macros, {len(rows)} rows, "
          f"{len(design['pins'])} pins, scan chains {lengths}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("floorplan check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
