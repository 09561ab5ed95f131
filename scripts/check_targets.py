#!/usr/bin/env python3
"""Hold the final layouts to the specification's targets that the sign-off runs do not judge."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s+\S+\s*\(", re.M)
DROP = re.compile(r"^drop/(\S+)$")
CLOCK_PATH_LIMIT = re.compile(r"^\s*set_max_transition\b.*-clock_path", re.M)


def read_report(path):
    """The report of a whole sign-off run of the present layout, or what is wrong with it.

    Built files must be those that the run read. Sources changed since are only
    named, since the layout has not been rebuilt from them either."""
    if not Path(path).exists():
        return None, f"{path} does not exist"
    report = json.loads(Path(path).read_text())
    if report.get("verdict") == "PARTIAL" or report.get("not_run"):
        return None, f"{path} is not of a whole run"
    changed = [name for name, digest in report.get("inputs", {}).items()
               if not Path(name).exists() or hashlib.sha256(Path(name).read_bytes()).hexdigest() != digest]
    built = [name for name in changed if name.startswith("build/")]
    if built:
        return None, f"{path} is older than {', '.join(built)}"
    if changed:
        print(f"note: {', '.join(changed)} changed after the run of {path}")
    return report, ""


def rail_drops(report):
    """Static drop of each supply net in percent, from the items of the drop check."""
    drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        name = DROP.match(item["name"])
        value = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if name and value:
            drops[name.group(1)] = float(value.group(1))
    return drops


def slice_outlines(def_path, lef_path, master):
    lef = Path(lef_path).read_text()
    size = re.search(rf"^MACRO {re.escape(master)}\b.*?^\s*SIZE (\S+) BY (\S+) ;", lef, re.M | re.S)
    text = Path(def_path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S).group(0)
    outlines = []
    for x, y, orient in re.findall(rf"^\s+- \S+ {re.escape(master)}\b[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)",
                                   section, re.M):
        width, height = float(size.group(1)), float(size.group(2))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = float(x) / scale, float(y) / scale
        outlines.append((left, bottom, left + width, bottom + height))
    return outlines


def channels(outlines):
    """Width of the channel from each slice to its nearest neighbour above it and to its right."""
    widths = []
    for a in outlines:
        above = [b[1] - a[3] for b in outlines if b is not a and b[1] >= a[3] and b[0] < a[2] and a[0] < b[2]]
        right = [b[0] - a[2] for b in outlines if b is not a and b[0] >= a[2] and b[1] < a[3] and a[1] < b[3]]
        widths += [min(side) for side in (above, right) if side]
    return widths


def slvt_share(netlist):
    cells = [name for name in CELL.findall(Path(netlist).read_text()) if not name.startswith(PHYSICAL)]
    slvt = sum(name.endswith("_SL") for name in cells)
    return slvt, len(cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-report", required=True, help="report.json of the slice's whole sign-off run")
    parser.add_argument("--top-report", required=True, help="report.json of the top's whole sign-off run")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--slice-master", default="sched_slice")
    parser.add_argument("--netlist", action="append", required=True, help="final netlist of a level")
    parser.add_argument("--sdc", action="append", required=True)
    parser.add_argument("--flat-results", nargs="*", default=[], help="results of the flat timing runs")
    parser.add_argument("--utilization", type=float, required=True, help="slice utilization target, %%")
    parser.add_argument("--utilization-tolerance", type=float, required=True, help="%% either way")
    parser.add_argument("--channel", type=float, required=True, help="widest channel between slices, um")
    parser.add_argument("--slvt", type=float, required=True, help="largest SLVT share of a level's cells, %%")
    parser.add_argument("--ir-drop", type=float, required=True, help="largest static drop of a rail over both levels, %%")
    args = parser.parse_args()
    failures = []

    def judge(name, passed, text):
        print(f"{name}: {text}: {'pass' if passed else 'FAIL'}")
        if not passed:
            failures.append(name)

    slice_report, slice_problem = read_report(args.slice_report)
    top_report, top_problem = read_report(args.top_report)

    # slice utilization, cells, taps and macros over the core
    low, high = args.utilization - args.utilization_tolerance, args.utilization + args.utilization_tolerance
    figure = (slice_report or {}).get("figures", {}).get("utilisation_pct")
    if figure is None:
        judge("utilization", False, slice_problem or f"{args.slice_report} has no utilisation_pct")
    else:
        judge("utilization", low <= figure <= high, f"slice {figure:.1f}%, target {low:g} to {high:g}%")

    # channels between facing slice edges
    outlines = slice_outlines(args.top_def, args.slice_lef, args.slice_master)
    widths = channels(outlines)
    if len(outlines) < 2 or len(widths) < len(outlines) - 1:
        judge("channels", False, f"{len(outlines)} slices and {len(widths)} channels in {args.top_def}")
    else:
        judge("channels", max(widths) <= args.channel,
              f"{', '.join(f'{width:.2f}' for width in widths)} um, at most {args.channel:g} um")

    # SLVT share of each level's cells, taps aside
    for netlist in args.netlist:
        slvt, cells = slvt_share(netlist)
        share = 100.0 * slvt / cells if cells else 100.0
        judge(f"SLVT {netlist}", cells > 0 and share <= args.slvt,
              f"{slvt} of {cells} cells, {share:.1f}%, at most {args.slvt:g}%")

    # static drop of each rail, the two levels added
    if not slice_report or not top_report:
        judge("IR drop", False, slice_problem or top_problem)
    else:
        slice_drops, top_drops = rail_drops(slice_report), rail_drops(top_report)
        rails = sorted(set(slice_drops) | set(top_drops))
        if not rails:
            judge("IR drop", False, "neither report has a drop figure")
        for rail in rails:
            if rail not in slice_drops or rail not in top_drops:
                judge(f"IR drop {rail}", False, "the drop is missing at one level")
                continue
            total = slice_drops[rail] + top_drops[rail]
            judge(f"IR drop {rail}", total <= args.ir_drop,
                  f"slice {slice_drops[rail]:.2f}% and top {top_drops[rail]:.2f}%, {total:.2f}%, at most {args.ir_drop:g}%")

    # clock-path slew, measured by the flat timing runs where an SDC limits it
    limited = [sdc for sdc in args.sdc if CLOCK_PATH_LIMIT.search(Path(sdc).read_text())]
    if not limited:
        print("clock-path slew: no SDC sets set_max_transition -clock_path: not applicable")
    else:
        results = [dict(line.split(None, 1) for line in Path(path).read_text().splitlines()) if Path(path).exists() else {}
                   for path in args.flat_results]
        measured = [result for result in results if "clock_slew_over" in result]
        if not results or len(measured) < len(results):
            judge("clock-path slew", False, f"{', '.join(limited)} set a limit that the flat timing runs did not measure")
        else:
            judge("clock-path slew", all(int(result["clock_slew_over"]) == 0 for result in measured),
                  f"worst {max(float(result['clock_slew_ps']) for result in measured):.1f} ps in "
                  f"{len(measured)} runs, {sum(int(result['clock_slew_over']) for result in measured)} pins over")

    print(f"{len(failures)} targets missed" if failures else "every target met")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
