#!/usr/bin/env python3
"""Sorts the setup paths of a timing report (report_checks -format
full_clock_expanded -fields {fanout input_pin}, one path per endpoint) into
the classes of the 900 MHz grade's closure plan:

  memory    a memory's clock-to-output starts it, or a memory's input ends it
  pull      it starts at a pull input of the top, behind the port's hold delay
  skew      the capturing register's clock comes more than SKEW ps ahead of
            the launching one's (only with propagated or expanded clocks)
  wire      wires take more than WIRE % of the data path: a path across the
            floorplan
  crossing  it starts at an input port or a slice's output, or ends at an
            output port or a slice's input: a slice-top crossing, whose port
            budget sets its room
  logic     the rest: cell delay over the path's depth

A path takes the first class of that order that holds. A report that holds
no path, or a path that cannot be read, stops the script with exit status 2.
"""

import argparse
import re
import sys

START = re.compile(r"^Startpoint: (\S+)")
END = re.compile(r"^Endpoint: (\S+)")
SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((?:MET|VIOLATED)\)")
# fanout (on outputs only), delay, time, edge, pin, master
PIN = re.compile(r"^\s*(?:(\d+)\s+)?(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$")
CLOCK_DELAY = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?)\s+clock network delay \((ideal|propagated)\)")
CLOCK_EDGE = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?)\s+clock \S+ \((?:rise|fall) edge\)")
ARRIVAL = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+data arrival time")
PORT = re.compile(r"\((input|output) port")

CLASSES = ["memory", "pull", "skew", "wire", "crossing", "logic"]


class Unreadable(Exception):
    pass


def blocks(text):
    """The report split into one list of lines per path."""
    current = None
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            if current:
                yield current
            current = [line]
        elif current is not None:
            current.append(line)
    if current:
        yield current


def read_path(lines, number):
    path = {"start": None, "end": None, "slack": None, "start_port": None, "end_port": None,
            "pins": [], "launch_pins": [], "capture_pins": [], "launch_clock": None, "capture_clock": None, "clocks": None}
    match = START.match(lines[0])
    if not match:
        raise Unreadable(f"path {number}: no startpoint")
    path["start"] = match.group(1)
    for line in lines[:2]:
        if PORT.search(line):
            path["start_port"] = PORT.search(line).group(1)
    section = "launch"
    arrival = None
    for index, line in enumerate(lines):
        match = END.match(line)
        if match:
            path["end"] = match.group(1)
            for near in lines[index:index + 2]:
                if PORT.search(near):
                    path["end_port"] = PORT.search(near).group(1)
            continue
        match = CLOCK_DELAY.match(line)
        if match:
            path["clocks"] = match.group(3)
            key = "launch_clock" if section == "launch" else "capture_clock"
            path[key] = float(match.group(1))
            continue
        match = CLOCK_EDGE.match(line)
        if match:
            path[section + "_edge"] = float(match.group(2))
            continue
        match = ARRIVAL.match(line)
        if match:
            arrival = float(match.group(1))
            section = "capture"
            continue
        match = SLACK.match(line)
        if match:
            path["slack"] = float(match.group(1))
            continue
        match = PIN.match(line)
        if match:
            fanout, delay, time, _, pin, master = match.groups()
            path[section + "_pins"].append({"output": fanout is not None, "delay": float(delay),
                                            "time": float(time), "pin": pin, "master": master})
    # With the clock paths expanded, the data path starts at the startpoint's
    # pin, and each register's clock latency is the time at its clock pin.
    def own(pin, name):
        return pin["pin"] == name or pin["pin"].startswith(name + "/")
    launch = path.pop("launch_pins")
    capture = path.pop("capture_pins")
    first = next((index for index, pin in enumerate(launch) if own(pin, path["start"])), None)
    if first is not None:
        path["pins"] = launch[first:]
        if path["clocks"] is None:
            path["clocks"] = "expanded"
            if first > 0 and not path["start_port"]:
                path["launch_clock"] = launch[first]["time"] - path.get("launch_edge", 0.0)
            sink = next((pin for pin in capture if own(pin, path["end"])), None)
            if sink is not None and not path["end_port"]:
                path["capture_clock"] = sink["time"] - path.get("capture_edge", 0.0)
    for key in ("end", "slack"):
        if path[key] is None:
            raise Unreadable(f"path {number} from {path['start']}: no {key}")
    if arrival is None or not path["pins"]:
        raise Unreadable(f"path {number} from {path['start']}: no data path")
    return path


def figures(path, memory_pattern, block_pattern):
    pins = path["pins"]
    first, last = pins[0], pins[-1]
    data_start = first["time"]
    wire = 0.0
    cell = 0.0
    depth = 0
    for pin in pins[1:]:
        if pin["output"]:
            cell += pin["delay"]
            depth += 1
        else:
            wire += pin["delay"]
    data = last["time"] - data_start
    start_master = pins[1]["master"] if len(pins) > 1 else first["master"]
    end_master = last["master"]
    return {"data": data, "wire": wire, "cell": cell, "depth": depth,
            "memory": bool(re.match(memory_pattern, start_master) or re.match(memory_pattern, end_master)),
            "block_start": bool(re.match(block_pattern, start_master)),
            "block_end": bool(re.match(block_pattern, end_master)),
            "launch": path["launch_clock"] or 0.0, "capture": path["capture_clock"] or 0.0,
            "skew": (path["launch_clock"] - path["capture_clock"]
                     if path["clocks"] != "ideal" and path["launch_clock"] is not None
                     and path["capture_clock"] is not None else None)}


def classify(path, numbers, arguments):
    if numbers["memory"]:
        return "memory"
    if path["start_port"] == "input" and re.match(arguments.pull, path["start"]):
        return "pull"
    if (path["clocks"] in ("propagated", "expanded") and path["launch_clock"] is not None
            and path["capture_clock"] is not None and numbers["launch"] - numbers["capture"] > arguments.skew):
        return "skew"
    if numbers["data"] > 0 and numbers["wire"] > arguments.wire / 100 * numbers["data"]:
        return "wire"
    if path["start_port"] or path["end_port"] or numbers["block_start"] or numbers["block_end"]:
        return "crossing"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--report", required=True, help="report_checks output, full_clock_expanded")
    parser.add_argument("--count", type=int, default=50, help="the worst paths kept, over all path groups")
    parser.add_argument("--name", default="", help="what the report is of, for the heading")
    parser.add_argument("--memory", default=r"fakeram", help="masters of memories (regular expression)")
    parser.add_argument("--block", default=r"sched_slice$", help="masters of hardened blocks (regular expression)")
    parser.add_argument("--pull", default=r"pull_", help="pull input ports (regular expression)")
    parser.add_argument("--skew", type=float, default=20.0, help="ps of early capture that make a path a skew path")
    parser.add_argument("--wire", type=float, default=25.0, help="percent of the data path in wires for a wire path")
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as handle:
            text = handle.read()
        paths = [read_path(lines, number + 1) for number, lines in enumerate(blocks(text))]
        if not paths:
            raise Unreadable(f"{arguments.report}: no path")
    except (OSError, Unreadable) as error:
        print(f"error: {error}", file=sys.stderr)
        print("path classes: cannot run", file=sys.stderr)
        sys.exit(2)

    # the report gives each path group its own count: keep the worst overall
    paths = sorted(paths, key=lambda path: path["slack"])[:arguments.count]
    rows = []
    counts = {name: [] for name in CLASSES}
    for number, path in enumerate(paths, 1):
        numbers = figures(path, arguments.memory, arguments.block)
        kind = classify(path, numbers, arguments)
        counts[kind].append(path["slack"])
        rows.append([str(number), f"{path['slack']:.1f}", kind, str(numbers["depth"]), f"{numbers['cell']:.0f}",
                     f"{numbers['wire']:.0f}", "-" if numbers["skew"] is None else f"{numbers['skew']:.0f}",
                     path["start"], path["end"]])

    print(f"{arguments.name or arguments.report}: {len(paths)} paths, clocks {paths[0]['clocks']}")
    print()
    header = ["class", "paths", "worst ps", "under 0"]
    table = [header] + [[name, str(len(counts[name])),
                         f"{min(counts[name]):.1f}" if counts[name] else "-",
                         str(sum(1 for slack in counts[name] if slack < 0))] for name in CLASSES]
    widths = [max(len(row[i]) for row in table) for i in range(len(header))]
    for row in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()
    header = ["#", "slack", "class", "depth", "cells ps", "wires ps", "skew ps", "from", "to"]
    table = [header] + rows
    widths = [max(len(row[i]) for row in table) for i in range(len(header))]
    for row in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())


if __name__ == "__main__":
    try:
        main()
    except BrokenPipeError:
        sys.exit(0)
