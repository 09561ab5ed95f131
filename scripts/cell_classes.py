#!/usr/bin/env python3

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

from spare_reach import KINDS

REGISTER_PREFIXES = ("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")
SCAN_PREFIXES = ("SDF",)
BUFFER_PREFIXES = ("BUF", "HB")
INVERTER_PREFIXES = ("INV", "CKINV")
TIE_PREFIXES = ("TIEHI", "TIELO")
DATA_PINS = ("D",)
PHYSICAL_CLASSES = ("taps", "fill")
MACRO_CLASSES = ("memories", "partitions")

CLASS_ORDER = (
    "logic",
    "flops",
    "memories",
    "partitions",
    "tie cells",
    "clock tree",
    "setup and design repair",
    "hold repair",
    "spare cells",
    "ECO cells",
    "taps",
    "fill",
)
HOLD_ORDER = (
    "port input",
    "fakeram input",
    "partition input",
    "scan input",
    "functional D pin",
    "other",
)

# spare kinds and their masters
SPARE_NAME = re.compile(r"spare_i(\d{3})_(\w+)")
SPARE_KINDS = KINDS

# cells the flow adds, by name
ADDED_RULES = [
    (r"TAP_.*", "taps", None, ("TAPCELL",)),
    (r"PHY_EDGE_ROW_.*", "taps", None, ("TAPCELL",)),
    (r"FILLER_.*", "fill", None, ("FILLER", "DECAP")),
    (r"(clkbuf|clkload|clkinv).*", "clock tree", None, None),
    (r".*(clkbuf_macro|clkbuf_memory).*", "clock tree", None, None),
    (r"hold\d+", "hold repair", None, None),
    (r"\S+_delay\d*", "hold repair", None, ("HB",)),
    (r"rebuffer\d+", "setup and design repair", "rebuffer", None),
    (r"split\d+", "setup and design repair", "split", None),
    (r"load_slew\d+", "setup and design repair", "load_slew", None),
    (r"max_length\d+", "setup and design repair", "max_length", None),
    (r"wire\d+", "setup and design repair", "wire", None),
    (r"fanout\d+", "setup and design repair", "fanout", None),
    (r"gate_clone\d+", "setup and design repair", "gate_clone", None),
    (r"clone\d+", "setup and design repair", "clone", None),
    (r"input\d+", "setup and design repair", "input", None),
    (r"output\d+", "setup and design repair", "output", None),
    (r"scan_out.*_buffer\d*", "setup and design repair", "scan_out buffer", None),
    (r"rst_n_buffer\d*", "setup and design repair", "input buffer", None),
    (r"eco_tie_\d+", "ECO cells", None, ("TIEHI", "TIELO")),
    (r"(\S+__)?eco\d+", "ECO cells", None, None),
]
ADDED_RULES = [(re.compile(pattern), *rest) for pattern, *rest in ADDED_RULES]

COMPONENT = re.compile(
    r"^\s*- (\S+) (\S+)((?: \+ (?:SOURCE \w+|UNPLACED|WEIGHT \d+|REGION \S+"
    r"|(?:PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) [NSEWF]{1,2}"
    r"|HALO(?: SOFT)? -?\d+ -?\d+ -?\d+ -?\d+))*) ;\s*$"
)
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
NET_OPTION = re.compile(r"\+ (?:USE \w+|NONDEFAULTRULE \S+|SOURCE \w+|WEIGHT \d+|FIXEDBUMP)")
ROUTING_START = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) +")
ROUTING_TAIL = re.compile(r"^\S+(?: (?:\(|\)|\*|-?\d+|[A-Za-z_][\w\[\]]*))*$")
VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|\"(?:\\.|[^\"\\])*\"|[A-Za-z_][\w$]*|'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|.",
    re.S,
)
VERILOG_DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
    "parameter", "localparam", "tri", "wand", "wor",
}


class Problems:
    def __init__(self):
        self.messages = []

    def add(self, message):
        self.messages.append(message)

    def stop_if_any(self):
        if not self.messages:
            return
        for message in self.messages[:30]:
            print("error: " + message, file=sys.stderr)
        if len(self.messages) > 30:
            print(f"error: ... and {len(self.messages) - 30} more", file=sys.stderr)
        print(f"cell_classes: FAIL, {len(self.messages)} error(s)", file=sys.stderr)
        sys.exit(1)


def unescape_def(name):
    return name.replace("\\", "")


def read_lef(paths, problems):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        properties = False
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                properties = True
            elif properties:
                properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif macro is None:
                if words[0] == "MACRO":
                    if len(words) != 2:
                        problems.add(f"{path}:{number}: cannot parse: {line.strip()}")
                        continue
                    macro = words[1]
                    if macro in macros:
                        problems.add(f"{path}:{number}: macro {macro} is defined again (first in {macros[macro]['lef']})")
                    macros[macro] = {"lef": path, "size": None, "block": False, "pins": {}}
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                if macros[macro]["size"] is None:
                    problems.add(f"{path}:{number}: macro {macro} has no SIZE")
                macro = None
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                macros[macro]["pins"][pin] = None
            elif words[0] == "DIRECTION" and pin is not None:
                macros[macro]["pins"][pin] = words[1]
            elif words[0] == "CLASS" and pin is None:
                macros[macro]["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE" and pin is None:
                match = re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
                if not match:
                    problems.add(f"{path}:{number}: cannot parse SIZE of macro {macro}")
                    continue
                macros[macro]["size"] = (float(match.group(1)), float(match.group(2)))
        if macro is not None:
            problems.add(f"{path}: macro {macro} has no END")
    return macros


def read_synthesis(path, design, problems):
    tokens = []
    line = 1
    for match in VERILOG_TOKEN.finditer(open(path).read()):
        token = match.group(0)
        if not (token.isspace() or token.startswith(("//", "/*", "(*"))):
            tokens.append((token[1:] if token.startswith("\\") else token, line))
        line += token.count("\n")

    modules = {}
    module = None
    statement = []
    for token, number in tokens:
        if token == "endmodule" and not statement:
            module = None
            continue
        statement.append((token, number))
        if token != ";":
            continue
        words = [word for word, _ in statement]
        first_line = statement[0][1]
        statement = []
        if words[0] == "module" and len(words) > 2:
            module = words[1]
            modules[module] = {}
            continue
        if module is None:
            problems.add(f"{path}:{first_line}: statement outside a module")
            continue
        if words[0] in VERILOG_DECLARATIONS:
            continue

        # instance: master [#(parameters)] name ( connections ) ;
        position = 1
        if len(words) > 2 and words[1] == "#":
            depth = 0
            for position in range(2, len(words)):
                depth += {"(": 1, ")": -1}.get(words[position], 0)
                if depth == 0:
                    break
            position += 1
        if position + 1 >= len(words) or words[position + 1] != "(":
            problems.add(f"{path}:{first_line}: cannot parse the statement starting '{' '.join(words[:4])}'")
            continue
        modules[module][words[position]] = words[0]
    if statement:
        problems.add(f"{path}: the file ends inside a statement")
    if design not in modules:
        problems.add(f"{path}: no module {design}, the design named in the DEF")
        return {}
    return modules[design]


def read_net_line(text, state, connections):
    if state == "routing" and text.startswith("NEW "):
        return "routing" if ROUTING_TAIL.match(text[4:]) else None
    if state == "connections":
        head, plus, text = text.partition("+")
        for instance, pin in CONNECTION.findall(head):
            connections.append((unescape_def(instance), unescape_def(pin)))
        if CONNECTION.sub("", head).strip():
            return None
        text = (plus + text).strip()
    while text:
        routing = ROUTING_START.match(text)
        if routing:
            return "routing" if ROUTING_TAIL.match(text[routing.end():]) else None
        option = NET_OPTION.match(text)
        if not option:
            return None
        text = text[option.end():].strip()
        state = "options"
    return state


def read_def(path, problems):
    design = None
    components = []
    pins = {}
    nets = {}
    declared = {}
    section = None
    net = None
    state = None
    pin = None
    for number, line in enumerate(open(path), 1):
        stripped = line.strip()
        if not stripped:
            continue
        if section is None:
            header = re.match(r"^(COMPONENTS|PINS|NETS) (\d+) ;$", stripped)
            if header:
                section = header.group(1)
                declared[section] = int(header.group(2))
            elif stripped.startswith("DESIGN "):
                design = stripped.split()[1]
            continue
        if stripped == "END " + section:
            if net is not None:
                problems.add(f"{path}:{number}: net {net} has no closing ';'")
            section = None
            net = None
            continue

        if section == "COMPONENTS":
            match = COMPONENT.match(line)
            if not match:
                problems.add(f"{path}:{number}: cannot parse component line: {stripped}")
                continue
            components.append((unescape_def(match.group(1)), match.group(2), number))

        elif section == "PINS":
            if stripped.startswith("- "):
                pin = unescape_def(stripped.split()[1])
                pins[pin] = None
            direction = re.search(r"\+ DIRECTION (\w+)", stripped)
            if direction and pin is not None:
                pins[pin] = direction.group(1)

        elif section == "NETS":
            text = stripped
            closing = text.endswith(";")
            if closing:
                text = text[:-1].rstrip()
            if net is None:
                match = re.match(r"^- (\S+)(.*)$", text)
                if not match:
                    problems.add(f"{path}:{number}: cannot parse net line: {stripped}")
                    continue
                net = unescape_def(match.group(1))
                if net in nets:
                    problems.add(f"{path}:{number}: net {net} is listed twice")
                nets[net] = []
                state = "connections"
                text = match.group(2).strip()
            state = read_net_line(text, state, nets[net])
            if state is None:
                problems.add(f"{path}:{number}: cannot parse line of net {net}: {stripped}")
                state = "routing"
            if closing:
                net = None

    for section_name, count in declared.items():
        found = {"COMPONENTS": len(components), "PINS": len(pins), "NETS": len(nets)}[section_name]
        if found != count:
            problems.add(f"{path}: {section_name} declares {count} entries but {found} were read")
    for section_name in ("COMPONENTS", "NETS"):
        if section_name not in declared:
            problems.add(f"{path}: no {section_name} section")
    if section is not None:
        problems.add(f"{path}: the file ends inside {section}")
    return design, components, pins, nets


def read_power(path, problems):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            problems.add(f"{path}:1: unexpected header {header}")
            return power
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                problems.add(f"{path}:{number}: expected {len(header)} fields, found {len(fields)}")
                continue
            try:
                total = float(fields[-1])
            except ValueError:
                problems.add(f"{path}:{number}: total '{fields[-1]}' is not a number")
                continue
            if fields[0] in power:
                problems.add(f"{path}:{number}: instance {fields[0]} is listed twice")
            power[fields[0]] = (fields[1], total)
    return power


def classify(name, master, synthesized, macros):
    if name.startswith("spare_"):
        spare = SPARE_NAME.fullmatch(name)
        if not spare or spare.group(2) not in SPARE_KINDS:
            return None, "named like a spare but of no known kind"
        if master != SPARE_KINDS[spare.group(2)]:
            return None, f"a {spare.group(2)} spare must be {SPARE_KINDS[spare.group(2)]}"
        return "spare cells", spare.group(2)
    if name in synthesized:
        if macros[master]["block"]:
            return ("memories" if master.startswith("fakeram") else "partitions"), None
        if master.startswith(REGISTER_PREFIXES):
            return "flops", None
        return "logic", None
    for pattern, group, subclass, masters in ADDED_RULES:
        if pattern.fullmatch(name):
            if masters and not master.startswith(masters):
                return None, f"named like {group} but its master is {master}"
            return group, subclass

    # the flow gives each tie cell it splits off the name of the load it serves
    tie = re.fullmatch(r"(.+)_\d+", name)
    if tie and tie.group(1) in synthesized and master.startswith(TIE_PREFIXES):
        return "tie cells", None
    return None, "no rule classifies this name"


class Connectivity:
    def __init__(self, nets, masters, macros, ports, problems):
        self.nets = nets
        self.masters = masters
        self.macros = macros
        self.ports = ports
        self.pin_nets = defaultdict(dict)
        for net, connections in nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    if ports.get(pin) is None:
                        problems.add(f"net {net}: port {pin} has no direction in PINS")
                    continue
                if instance not in masters:
                    problems.add(f"net {net}: instance {instance} is not a component")
                    continue
                if self.direction(instance, pin) is None:
                    problems.add(f"net {net}: pin {pin} of {instance} ({masters[instance]}) has no direction in the LEF")
                    continue
                self.pin_nets[instance][pin] = net

    def direction(self, instance, pin):
        macro = self.macros.get(self.masters[instance])
        return macro["pins"].get(pin) if macro else None

    def nets_of(self, instance, direction):
        return [net for pin, net in self.pin_nets[instance].items() if self.direction(instance, pin) == direction]

    def drivers(self, net):
        found = []
        for instance, pin in self.nets[net]:
            if instance == "PIN":
                if self.ports[pin] == "INPUT":
                    found.append(("PIN", pin))
            elif self.direction(instance, pin) == "OUTPUT":
                found.append((instance, pin))
        return found


def is_pass_through(instance, masters, classes, prefixes):
    if classes.get(instance) == "hold repair":
        return True
    master = masters[instance]
    return master.startswith(prefixes) and not master.startswith(REGISTER_PREFIXES)


def sink_class(instance, pin, connectivity):
    master = connectivity.masters[instance]
    if connectivity.direction(instance, pin) != "INPUT":
        return "other"
    if master.startswith("fakeram"):
        return "fakeram input"
    if connectivity.macros[master]["block"]:
        return "partition input"
    if master.startswith(SCAN_PREFIXES) and pin == "SI":
        return "scan input"
    if master.startswith(REGISTER_PREFIXES) and pin in DATA_PINS:
        return "functional D pin"
    return "other"


def starts_at_port(hold, connectivity, classes, problems):
    seen = {hold}
    frontier = [hold]
    while frontier:
        instance = frontier.pop()
        for net in connectivity.nets_of(instance, "INPUT"):
            drivers = connectivity.drivers(net)
            if len(drivers) != 1:
                problems.add(f"hold cell {hold}: net {net} has {len(drivers)} drivers")
                continue
            driver, _ = drivers[0]
            if driver == "PIN":
                return True
            if driver not in seen and is_pass_through(driver, connectivity.masters, classes, BUFFER_PREFIXES):
                seen.add(driver)
                frontier.append(driver)
    return False


def sinks_of(hold, connectivity, classes, problems):
    sinks = set()
    seen = {hold}
    frontier = [hold]
    while frontier:
        instance = frontier.pop()
        for net in connectivity.nets_of(instance, "OUTPUT"):
            for sink, pin in connectivity.nets[net]:
                if sink == "PIN":
                    if connectivity.ports[pin] == "INPUT":
                        problems.add(f"hold cell {hold}: net {net} is driven by input port {pin} too")
                    sinks.add("other")
                    continue
                if sink == instance:
                    continue
                if connectivity.direction(sink, pin) == "OUTPUT":
                    problems.add(f"hold cell {hold}: net {net} is driven by {sink} too")
                    continue
                if is_pass_through(sink, connectivity.masters, classes, BUFFER_PREFIXES + INVERTER_PREFIXES):
                    if sink not in seen:
                        seen.add(sink)
                        frontier.append(sink)
                    continue
                sinks.add(sink_class(sink, pin, connectivity))
    if not sinks:
        problems.add(f"hold cell {hold}: no sink found downstream of its output")
    return sinks


def split_hold(holds, connectivity, classes, problems):
    split = {}
    mixed = 0
    for hold in holds:
        if starts_at_port(hold, connectivity, classes, problems):
            split[hold] = "port input"
            continue
        sinks = sinks_of(hold, connectivity, classes, problems)
        if len(sinks) > 1:
            mixed += 1
        split[hold] = next((group for group in HOLD_ORDER if group in sinks), "other")
    return split, mixed


def spare_states(spares, kinds, connectivity, problems):
    ties = {SPARE_NAME.fullmatch(name).group(1): name for name in spares if kinds[name] == "tie"}
    tie_nets = {}
    for island, tie in ties.items():
        driven = connectivity.nets_of(tie, "OUTPUT")
        if len(driven) != 1:
            problems.add(f"island tie {tie} drives {len(driven)} nets, not one")
            continue
        tie_nets[island] = driven[0]

    # the flop's scan and clock pins are wired in the base layout, so only its D tells
    states = {}
    for name in spares:
        if kinds[name] == "tie":
            continue
        island = SPARE_NAME.fullmatch(name).group(1)
        if island not in ties:
            problems.add(f"spare {name}: island {island} has no tie cell spare_i{island}_tie")
            continue
        tie_net = tie_nets.get(island)
        pins = connectivity.pin_nets[name]
        if kinds[name] == "flop":
            used = pins.get("D") != tie_net
        else:
            used = any(connectivity.direction(name, pin) == "OUTPUT"
                       or (connectivity.direction(name, pin) == "INPUT" and net != tie_net)
                       for pin, net in pins.items())
        states[name] = "used" if used else "unused"
    return states


def format_rows(rows, with_power):
    heading = ["class", "count", "area um2"] + (["power mW", "share"] if with_power else [])
    lines = [heading] + [[row[0], str(row[1]), f"{row[2]:.3f}"] + (row[3:] if with_power else []) for row in rows]
    widths = [max(len(line[i]) for line in lines) for i in range(len(heading))]
    text = []
    for line in lines:
        cells = [line[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(line[1:], widths[1:])]
        text.append("  ".join(cells).rstrip())
    return text


def power_cells(total, cell_power):
    if total is None:
        return []
    share = "-" if cell_power is None else (f"{100 * total / cell_power:.1f}%" if cell_power else "0.0%")
    return [f"{1000 * total:.3f}", share]


def main():
    parser = argparse.ArgumentParser(description="Count, area and power of each class of cell in a final DEF.")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--synth", action="append", required=True,
                        help="synthesized Verilog netlist (repeat for an ECO: the frozen and the patched one)")
    parser.add_argument("--lef", action="append", required=True, help="LEF with masters (repeat)")
    parser.add_argument("--power", help="per-instance power table (tab separated)")
    parser.add_argument("--name", help="label of the level in the output")
    parser.add_argument("--csv", help="also write the rows to this CSV")
    arguments = parser.parse_args()

    problems = Problems()
    try:
        macros = read_lef(arguments.lef, problems)
        design, components, ports, nets = read_def(arguments.def_path, problems)
        synthesized = {}
        arguments.synth = list(dict.fromkeys(arguments.synth))
        for path in arguments.synth:
            synthesized.update(read_synthesis(path, design, problems))
        power = read_power(arguments.power, problems) if arguments.power else None
    except OSError as error:
        problems.add(str(error))
        problems.stop_if_any()
    label = arguments.name or design

    # classes
    masters = {}
    classes = {}
    subclasses = {}
    for name, master, number in components:
        if name in masters:
            problems.add(f"{arguments.def_path}:{number}: component {name} is listed twice")
            continue
        masters[name] = master
        if master not in macros:
            problems.add(f"{arguments.def_path}:{number}: component {name} has master {master}, which is in no LEF given")
            continue
        group, detail = classify(name, master, synthesized, macros)
        if group is None:
            problems.add(f"{arguments.def_path}:{number}: component {name} ({master}): {detail}")
            continue
        classes[name] = group
        if detail:
            subclasses[name] = detail
    problems.stop_if_any()
    removed = sum(1 for name in synthesized if name not in masters)

    # power
    instance_power = {}
    if power is not None:
        for name, (cell, total) in power.items():
            if name not in masters:
                problems.add(f"{arguments.power}: instance {name} is not in the DEF")
            elif cell != masters[name]:
                problems.add(f"{arguments.power}: instance {name} is {cell} in the table but {masters[name]} in the DEF")
            else:
                instance_power[name] = total
        for name in masters:
            if name not in power and classes[name] not in PHYSICAL_CLASSES:
                problems.add(f"{arguments.power}: no row for instance {name} ({classes[name]})")
        problems.stop_if_any()

    # hold split
    connectivity = Connectivity(nets, masters, macros, ports, problems)
    problems.stop_if_any()
    holds = sorted(name for name, group in classes.items() if group == "hold repair")
    split, mixed = split_hold(holds, connectivity, classes, problems)
    problems.stop_if_any()

    # spare use
    spares = sorted(name for name, group in classes.items() if group == "spare cells")
    states = spare_states(spares, subclasses, connectivity, problems)
    problems.stop_if_any()

    def area(names):
        return sum(macros[masters[name]]["size"][0] * macros[masters[name]]["size"][1] for name in names)

    def total_power(names):
        return sum(instance_power.get(name, 0.0) for name in names) if power is not None else None

    members = defaultdict(list)
    for name, group in classes.items():
        members[group].append(name)
    # shares are of standard-cell power only: memories dwarf the rest, and at the top the slice
    # abstract carries no power at all, so its instances read zero
    cell_names = [name for name, group in classes.items() if group not in MACRO_CLASSES]
    cell_power = total_power(cell_names)

    rows = []
    for group in CLASS_ORDER:
        names = members.get(group, [])
        share_base = None if group in MACRO_CLASSES else cell_power
        rows.append([group, len(names), area(names)] + power_cells(total_power(names), share_base))
        if group == "flops":
            scan = [name for name in names if masters[name].startswith(SCAN_PREFIXES)]
            rows.append(["  of which scan flops", len(scan), area(scan)] + power_cells(total_power(scan), cell_power))
        if group == "setup and design repair":
            for subclass, count in sorted(Counter(subclasses[name] for name in names).items()):
                picked = [name for name in names if subclasses[name] == subclass]
                rows.append([f"  {subclass}", count, area(picked)] + power_cells(total_power(picked), cell_power))
    every = list(classes)
    rows.append(["standard cells", len(cell_names), area(cell_names)] + power_cells(cell_power, cell_power))
    rows.append(["all components", len(every), area(every)] + power_cells(total_power(every), None))

    hold_rows = []
    for group in HOLD_ORDER:
        names = [name for name in holds if split[name] == group]
        hold_rows.append([group, len(names), area(names)] + power_cells(total_power(names), cell_power))

    ties = [name for name in spares if subclasses[name] == "tie"]
    spare_rows = [["island tie", len(ties), area(ties)] + power_cells(total_power(ties), cell_power)]
    for kind in [kind for kind in SPARE_KINDS if kind != "tie"]:
        for state in ("unused", "used"):
            names = [name for name in spares if subclasses[name] == kind and states[name] == state]
            spare_rows.append([f"{kind} {state}", len(names), area(names)]
                              + power_cells(total_power(names), cell_power))
    used = sum(1 for state in states.values() if state == "used")

    with_power = power is not None
    print(f"{label}: read {arguments.def_path} and synthesized netlist {' and '.join(arguments.synth)}")
    print()
    print("\n".join(format_rows(rows, with_power)))
    print(f"in a synthesized netlist but not in the DEF: {removed}")
    print()
    print("hold repair by endpoint")
    print("\n".join(format_rows(hold_rows, with_power)))
    print(f"hold cells with mixed sinks: {mixed}")
    print()
    print("spare cells by kind")
    print("\n".join(format_rows(spare_rows, with_power)))
    print(f"spare cells used: {used} of {len(states)}")

    if arguments.csv:
        with open(arguments.csv, "w", newline="") as output:
            writer = csv.writer(output)
            writer.writerow(["level", "table", "class", "count", "area_um2"] + (["power_mw", "share"] if with_power else []))
            for table, table_rows in (("classes", rows), ("hold", hold_rows), ("spares", spare_rows)):
                for row in table_rows:
                    writer.writerow([label, table, row[0].strip(), row[1], f"{row[2]:.3f}"] + (row[3:] if with_power else []))
            writer.writerow([label, "classes", "removed by the flow", removed, ""] + (["", ""] if with_power else []))
            writer.writerow([label, "hold", "mixed sinks", mixed, ""] + (["", ""] if with_power else []))


if __name__ == "__main__":
    main()
