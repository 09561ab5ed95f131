#!/usr/bin/env python3
"""Writes the bump array of the top as sign-off power sources, from the M9 straps of a placed DEF."""

import argparse
import re
import sys

STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")


def read_straps(path, layer):
    """Returns the database unit and, for each supply net, its straps on the layer as (x, y low, y high)."""
    unit = None
    straps = {}
    net = None
    in_special = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = int(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                found = STRIPE.search(line)
                if found and found.group(1) == layer and net is not None:
                    x1, y1 = int(found.group(3)), int(found.group(4))
                    x2 = x1 if found.group(5) == "*" else int(found.group(5))
                    y2 = y1 if found.group(6) == "*" else int(found.group(6))
                    if x1 == x2:
                        straps.setdefault(net, []).append((x1, min(y1, y2), max(y1, y2)))
    if unit is None:
        sys.exit(f"{path}: no UNITS line")
    return unit, straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF with the power grid")
    parser.add_argument("--layer", default="M9", help="layer of the straps under the bumps")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of one rail in um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad width in um")
    parser.add_argument("--points", type=int, default=4, help="source points on each strap under a pad")
    parser.add_argument("--nets", nargs=2, default=["VDD", "VSS"], metavar=("POWER", "GROUND"))
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    unit, straps = read_straps(args.def_file, args.layer)
    lines = ["[power]"]
    summary = []
    for rank, net in enumerate(args.nets):
        if net not in straps:
            sys.exit(f"{args.def_file}: no {args.layer} strap on {net}")
        xs = sorted({x for x, _, _ in straps[net]})
        low = min(y for _, y, _ in straps[net])
        high = max(y for _, _, y in straps[net])

        # Bump columns lie over the straps one pitch apart. The ground rows sit
        # half a pitch above the power rows, so that the two rails alternate.
        columns = []
        for x in xs:
            if not columns or (x - columns[-1]) / unit >= args.pitch - 1e-6:
                columns.append(x)
        rows = []
        y = low / unit + args.pitch / 4 + rank * args.pitch / 2
        while y <= high / unit:
            rows.append(y)
            y += args.pitch

        half = args.pad / 2
        step = args.pad / args.points
        points = []
        for column in columns:
            for row in rows:
                for x, y_low, y_high in straps[net]:
                    if abs(x - column) / unit > half:
                        continue
                    for index in range(args.points):
                        y = row - half + step * (index + 0.5)
                        if y_low / unit <= y <= y_high / unit:
                            points.append((x / unit, y))
        points = sorted(set(points))
        summary.append(f"{net}: {len(columns) * len(rows)} bumps, {len(points)} points")
        lines.append(f"sources.{net} = [")
        lines.extend(f'  ["{args.layer}", {x:.3f}, {y:.3f}],' for x, y in points)
        lines.append("]")

    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{args.output}: " + ", ".join(summary))


if __name__ == "__main__":
    main()
