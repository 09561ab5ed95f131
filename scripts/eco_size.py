#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from eco_scan_netlist import Netlist


def main():
    parser = argparse.ArgumentParser(description="Count the cells that a change adds, removes, resizes or "
                                     "reconnects against the frozen netlist, and fail above the limit.")
    parser.add_argument("--start", required=True, help="netlist of the frozen layout, without fill")
    parser.add_argument("--final", required=True, help="netlist of the changed layout, without fill")
    parser.add_argument("--limit", type=float, required=True, help="largest change, in percent of the frozen cells")
    parser.add_argument("--report", help="file for the counts and the names of the changed cells")
    args = parser.parse_args()

    start = Netlist(args.start).cells
    final = Netlist(args.final).cells
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    resized = []
    reconnected = []
    for name in sorted(set(start) & set(final)):
        (start_master, start_pins, _), (final_master, final_pins, _) = start[name], final[name]
        if start_master != final_master:
            resized.append(name)
        elif start_pins != final_pins:
            reconnected.append(name)

    changed = len(added) + len(removed) + len(resized) + len(reconnected)
    share = 100.0 * changed / len(start)
    verdict = "PASS" if share <= args.limit else "FAIL"
    lines = [
        f"frozen cells {len(start)}, final cells {len(final)}",
        f"added {len(added)}, removed {len(removed)}, resized {len(resized)}, reconnected {len(reconnected)}",
        f"eco size: {verdict}, {changed} cells changed, {share:.2f}% against at most {args.limit:g}%",
    ]
    print("\n".join(lines))

    if args.report:
        names = [f"  {kind} {name} {cells[name][0]}" for kind, group, cells in (
            ("added", added, final), ("removed", removed, start), ("resized", resized, final),
            ("reconnected", reconnected, final)) for name in group]
        for name in resized:
            names.append(f"  was {name} {start[name][0]}")
        Path(args.report).write_text("\n".join(lines + names) + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
