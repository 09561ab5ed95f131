#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from eco_scan_netlist import Netlist, plain  # noqa: E402

FLOP = re.compile(r"^(SDFH|DFFHQN)")
TIE_LOW = re.compile(r"^TIELO")
TIE_HIGH = re.compile(r"^TIEHI")
BUFFER = re.compile(r"^(BUF|HB|INV)")
SCAN_PINS = {"SI", "SE", "CLK"}
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "GCLK"}
SUPPLY = {"VDD", "VSS"}


def connections(netlist):
    pins = {}
    for name, (master, cell_pins, _) in netlist.cells.items():
        pins[name] = (master, {pin: plain(net.strip()) for pin, net in cell_pins.items() if pin not in SUPPLY})
    return pins


def main():
    parser = argparse.ArgumentParser(description="List the changes that turn a base netlist into the patched one, "
                                                 "for a metal-only change on the spare pool.")
    parser.add_argument("--base", required=True, help="netlist of the base layout")
    parser.add_argument("--patched", required=True, help="the base layout's netlist after the netlist change")
    parser.add_argument("--spares", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    base = connections(Netlist(args.base))
    patched = connections(Netlist(args.patched))
    removed = sorted(name for name in base if name not in patched)
    added = sorted(name for name in patched if name not in base)

    def drivers(cells):
        found = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    found[net] = (name, master)
        return found

    def sinks(cells):
        found = defaultdict(list)
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    found[net].append((name, pin))
        return found

    base_drivers = drivers(base)
    base_sinks = sinks(base)
    patched_drivers = drivers(patched)
    patched_sinks = sinks(patched)

    # buffers on the scan path, which stay as built with the chains
    scan_path = set()
    while True:
        grown = set()
        for name, (master, pins) in base.items():
            if name in scan_path or not BUFFER.match(master) or "Y" not in pins:
                continue
            loads = base_sinks.get(pins["Y"], [])
            if loads and all(pin == "SI" or cell in scan_path for cell, pin in loads):
                grown.add(name)
        if not grown:
            break
        scan_path |= grown

    # nets of new drivers
    # A new tie net becomes constant pins, and a net whose base
    # driver is a flop, which keeps its output for the chain, is wired anew.
    renamed = {}
    for net, (driver, master) in patched_drivers.items():
        if driver not in added:
            continue
        if TIE_LOW.match(master):
            renamed[net] = "@tie_low"
        elif TIE_HIGH.match(master):
            renamed[net] = "@tie_high"
        elif net in base_drivers and FLOP.match(base_drivers[net][1]):
            renamed[net] = f"eco_net_{len(renamed)}"

    loads = defaultdict(set)
    for name, (master, pins) in patched.items():
        for pin, net in pins.items():
            loads[net].add(name)

    original = dict(patched)
    lines = []
    for net, fresh in sorted(renamed.items()):
        for cell, pin in patched_sinks.get(net, []):
            if cell in base:
                lines.append(f"connect {cell} {pin} {fresh}")
    for name in added:
        master, pins = patched[name]
        patched[name] = (master, {pin: renamed.get(net, net) for pin, net in pins.items()})

    # surviving cells that the change rewires
    # Scan and clock pins stay as built, and so do the spares, the outputs of
    # flops and the buffers on the scan path, so that the tree and the chains
    # keep their sinks and order.
    for name in sorted(name for name in base if name in patched):
        if name.startswith(args.spares) or name in scan_path:
            continue
        master, before = base[name]
        after = patched[name][1]
        flop = FLOP.match(master)
        for pin in sorted(set(before) | set(after)):
            if before.get(pin) == after.get(pin) or after.get(pin) in renamed:
                continue
            if flop and (pin in SCAN_PINS or pin in OUTPUT_PINS):
                continue
            if after.get(pin) is None:
                lines.append(f"disconnect {name} {pin}")
            else:
                lines.append(f"connect {name} {pin} {after[pin]}")

    # new cells, each with the surviving cells around it for its place
    for name in added:
        master, pins = patched[name]
        near = set()
        frontier = {name}
        for _ in range(4):
            reached = set()
            for cell in frontier:
                for net in original[cell][1].values():
                    reached |= loads[net]
            near |= {cell for cell in reached if cell in base and not cell.startswith(args.spares)}
            if near:
                break
            frontier = {cell for cell in reached if cell not in base}
        if not near:
            raise SystemExit(f"new cell {name} reaches no cell of the base")
        connected = " ".join(f"{pin}={net}" for pin, net in sorted(pins.items()))
        lines.append(f"add {name} {master} {connected} near {' '.join(sorted(near))}")

    for name in removed:
        lines.append(f"remove {name} {base[name][0]}")

    Path(args.output).write_text("\n".join(lines) + "\n")
    kinds = defaultdict(int)
    for name in added:
        kinds[patched[name][0]] += 1
    print(f"changes: {len(added)} new cells, {len(removed)} removed, "
          f"{sum(1 for line in lines if line.startswith(('connect', 'disconnect')))} pins rewired")
    for master, count in sorted(kinds.items()):
        print(f"  new {master}: {count}")
    for name in removed:
        print(f"  removed {name} {base[name][0]}")


if __name__ == "__main__":
    sys.exit(main())
