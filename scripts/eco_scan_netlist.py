#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^)]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
PLAIN_FLOP = re.compile(r"^DFFHQN(x\d+)(_ASAP7_75t_\w+)$")
SCAN_FLOP = re.compile(r"^SDFH")
BIT = re.compile(r"^(.*?)\\?\[(\d+)\\?\](.*)$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def written(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def reported(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.statements = self.text.split(";")
        self.cells = {}
        self.aliases = {}
        for index, statement in enumerate(self.statements):
            body = re.sub(r"/\*.*?\*/", "", statement, flags=re.S)
            assign = ASSIGN.match(body)
            if assign:
                self.aliases[assign.group(1)] = assign.group(2)
                continue
            found = INSTANCE.match(body)
            if not found or found.group(1) in ("module", "input", "output", "wire", "inout"):
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(found.group(3))}
            self.cells[plain(found.group(2).strip())] = (found.group(1), pins, index)
        self.drivers = {}
        for name, (master, pins, _) in self.cells.items():
            for pin in ("Y", "QN", "Q", "L", "H", "GCLK"):
                if pin in pins:
                    self.drivers[pins[pin]] = (name, pin)
        for port, net in self.aliases.items():
            self.drivers.setdefault(port, self.drivers.get(net))

    def flops(self, pattern):
        return [name for name, (master, _, _) in self.cells.items() if pattern.match(master)]


def source(netlist, net):
    """The flop or port behind a scan net, past buffers and inverter pairs."""
    start = net
    inverted = False
    while True:
        net = netlist.aliases.get(net, net)
        driver = netlist.drivers.get(net)
        if driver is None:
            found = ("port", net)
            break
        name, pin = driver
        master = netlist.cells[name][0]
        if SCAN_FLOP.match(master) and pin == "QN":
            found = ("flop", name)
            break
        if INVERTER.match(master):
            inverted = not inverted
        elif not BUFFER.match(master):
            raise SystemExit(f"scan net {net} is driven by {name} ({master})")
        net = netlist.cells[name][1]["A"]
    if inverted:
        raise SystemExit(f"scan net {start} inverts its source {found[1]}")
    return found


def frozen_chains(netlist):
    heads = {}
    following = {}
    for flop in netlist.flops(SCAN_FLOP):
        kind, name = source(netlist, netlist.cells[flop][1]["SI"])
        if kind == "port":
            chain = int(re.match(r"scan_in\[(\d+)\]$", name).group(1))
            heads[chain] = flop
        else:
            following[name] = flop
    chains = {}
    for chain, flop in sorted(heads.items()):
        order = [flop]
        while order[-1] in following:
            order.append(following[order[-1]])
        chains[chain] = order
    listed = sum(len(order) for order in chains.values())
    if listed != len(netlist.flops(SCAN_FLOP)):
        raise SystemExit(f"chains hold {listed} of {len(netlist.flops(SCAN_FLOP))} scan flops")
    return chains


def stem(name):
    found = BIT.match(name)
    return (found.group(1) + found.group(3), int(found.group(2))) if found else (name, 0)


def neighbour(name, frozen_names):
    """The frozen register that a new one follows in its chain: a bit of the
    same bus if there is one, else the one of the longest common name."""
    base, bit = stem(name)
    siblings = [other for other in frozen_names if stem(other)[0] == base]
    if siblings:
        return min(siblings, key=lambda other: abs(stem(other)[1] - bit))

    def shared(other):
        count = 0
        for a, b in zip(name, other):
            if a != b:
                break
            count += 1
        return count
    return max(sorted(frozen_names), key=shared)


def main():
    parser = argparse.ArgumentParser(description="Give a synthesized netlist the scan flops and chains of the frozen layout.")
    parser.add_argument("--frozen", required=True, help="netlist of the frozen layout")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--chains", required=True, help="chain report to write, in the form of the flow's")
    parser.add_argument("--follow", action="append", default=[], metavar="NEW=FROZEN",
                        help="chain a new register after this frozen one, in place of the one of the closest name; "
                             "needed where the closest name is on another clock's chain")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    frozen = Netlist(args.frozen)
    new = Netlist(args.netlist)
    chains = frozen_chains(frozen)

    registers = new.flops(PLAIN_FLOP)
    frozen_registers = set(frozen.flops(SCAN_FLOP))
    added = sorted(set(registers) - frozen_registers)
    removed = sorted(frozen_registers - set(registers))
    others = [name for name, (master, _, _) in new.cells.items()
              if master.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")) and name not in registers]
    if others:
        raise SystemExit(f"registers without a scan twin: {', '.join(others[:10])}")

    # new registers after their neighbours, removed ones left out
    chosen = {}
    for pair in args.follow:
        name, _, after = pair.partition("=")
        if name not in added or after not in frozen_registers:
            raise SystemExit(f"--follow {pair}: {name} is no new register or {after} no frozen scan flop")
        chosen[name] = after
    followers = {}
    for name in added:
        followers.setdefault(chosen.get(name) or neighbour(name, frozen_registers), []).append(name)
    for chain, order in chains.items():
        merged = []
        for flop in order:
            if flop not in removed:
                merged.append(flop)
            merged.extend(followers.get(flop, []))
        chains[chain] = merged

    statements = list(new.statements)
    wires = []

    def output_net(name):
        master, pins, index = new.cells[name]
        if "QN" not in pins or not pins["QN"]:
            pins["QN"] = f"eco_scan_{len(wires)}"
            wires.append(pins["QN"])
        return pins["QN"]

    # scan flops in the frozen sizes
    report = []
    for chain, order in sorted(chains.items()):
        previous = f"scan_in[{chain}]"
        for flop in order:
            master, pins, index = new.cells[flop]
            if flop in frozen.cells:
                twin = frozen.cells[flop][0]
            else:
                size, flavour = PLAIN_FLOP.match(master).groups()
                twin = f"SDFH{size}{flavour}"
            pins["SE"] = "scan_en"
            pins["SI"] = previous
            previous = output_net(flop)
            connections = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
            statements[index] = f"\n  {twin} {written(flop)} (\n    {connections}\n  )"
        ends = [name for name, (master, pins, _) in new.cells.items() if pins.get("Y") == f"scan_out[{chain}]"]
        if len(ends) != 1 or not BUFFER.match(new.cells[ends[0]][0]):
            raise SystemExit(f"scan_out[{chain}] is not driven by one buffer")
        master, pins, index = new.cells[ends[0]]
        statements[index] = re.sub(r"\.A\(\s*[^)]*?\s*\)", lambda _: f".A({previous})", statements[index])
        inverted = "inverted" if len(order) % 2 else "not inverted"
        report.append(f"chain {chain}: scan_in[{chain}] to scan_out[{chain}], {len(order)} flops, {inverted}, "
                      f"first {reported(order[0])}, last {reported(order[-1])}")

    if wires:
        statements[0] += ";" + "".join(f"\n  wire {wire};" for wire in wires)[:-1]
    Path(args.output).write_text(";".join(statements))
    Path(args.chains).write_text("\n".join(report) + "\n")
    print(f"registers: {len(registers)}, added {len(added)}, removed {len(removed)}")
    for name in added:
        print(f"  added {name}")
    for name in removed:
        print(f"  removed {name}")
    print("\n".join(report))


if __name__ == "__main__":
    sys.exit(main())
