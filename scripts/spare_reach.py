#!/usr/bin/env python3

import argparse
import re
import sys

import numpy

KINDS = {
    "tie": "TIELOx1_ASAP7_75t_L",
    "inv_a": "INVx1_ASAP7_75t_R",
    "inv_b": "INVx1_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R",
    "aoi21": "AOI21x1_ASAP7_75t_R",
    "oai21": "OAI21x1_ASAP7_75t_R",
    "xor2": "XOR2x1_ASAP7_75t_R",
    "aoi22": "AOI22x1_ASAP7_75t_R",
    "buf_s": "BUFx2_ASAP7_75t_R",
    "buf_l": "BUFx4_ASAP7_75t_R",
    "hold": "HB4xp67_ASAP7_75t_R",
    "tiehi": "TIEHIx1_ASAP7_75t_L",
    "flop": "SDFHx1_ASAP7_75t_L",
}
GROUPS = (
    ("inverter", ("inv_a", "inv_b")),
    ("nand2", ("nand2",)),
    ("nor2", ("nor2",)),
    ("aoi21", ("aoi21",)),
    ("oai21", ("oai21",)),
    ("xor2", ("xor2",)),
    ("aoi22 (mux)", ("aoi22",)),
    ("buf_s", ("buf_s",)),
    ("buf_l", ("buf_l",)),
    ("hold", ("hold",)),
    ("tiehi", ("tiehi",)),
    ("flop", ("flop",)),
)
REGISTER_PREFIXES = ("SDFH", "DFF")
SPARE = re.compile(r"spare_i(\d{3})_(\w+)")
COMPONENT = re.compile(
    r"^\s*- (\S+) (\S+)((?: \+ (?:SOURCE \w+|UNPLACED|WEIGHT \d+|REGION \S+"
    r"|(?:PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) [NSEWF]{1,2}"
    r"|HALO(?: SOFT)? -?\d+ -?\d+ -?\d+ -?\d+))*) ;\s*$"
)
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) ([NSEWF]{1,2})")


class Unreadable(Exception):
    pass


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        try:
            lines = open(path).readlines()
        except OSError as error:
            raise Unreadable(str(error))
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if macro is None and words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
            elif macro is not None and words[:2] == ["END", macro]:
                macro = None
            elif macro is not None and words[0] == "SIZE" and macro not in sizes:
                match = re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
                if not match:
                    raise Unreadable(f"{path}:{number}: cannot parse SIZE of macro {macro}")
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_components(path):
    units = None
    design = None
    declared = None
    components = []
    inside = False
    try:
        source = open(path)
    except OSError as error:
        raise Unreadable(str(error))
    with source:
        for number, line in enumerate(source, 1):
            if not inside:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DESIGN"]:
                    design = words[1]
                elif words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                    inside = True
                continue
            if line.strip() == "END COMPONENTS":
                break
            match = COMPONENT.match(line)
            if not match:
                raise Unreadable(f"{path}:{number}: cannot parse component line: {line.strip()}")
            place = PLACEMENT.search(match.group(3))
            if place:
                place = (int(place.group(1)), int(place.group(2)), place.group(3))
            components.append((match.group(1).replace("\\", ""), match.group(2), place, number))
        else:
            raise Unreadable(f"{path}: no complete COMPONENTS section")
    if units is None:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    if declared != len(components):
        raise Unreadable(f"{path}: COMPONENTS declares {declared} entries but {len(components)} were read")
    return design, units, components


def spare_kind(name, master):
    """(island, kind) of a spare, or an error message."""
    match = SPARE.fullmatch(name)
    if not match or match.group(2) not in KINDS:
        return None, f"spare {name} ({master}): the name is not spare_iNNN_KIND with a known kind"
    if master != KINDS[match.group(2)]:
        return None, f"spare {name}: master {master}, but a {match.group(2)} spare is {KINDS[match.group(2)]}"
    return (match.group(1), match.group(2)), None


def center(place, size, units):
    x, y, orient = place
    width, height = size if orient.lstrip("F") in ("N", "S") else size[::-1]
    return x / units + width / 2, y / units + height / 2


def nearest(registers, spares):
    """Per register, the Manhattan distance to the nearest spare of the set."""
    register_x, register_y = registers[:, 0:1], registers[:, 1:2]
    best = numpy.full(len(registers), numpy.inf)
    for start in range(0, len(spares), 512):
        chunk = spares[start:start + 512]
        distance = numpy.abs(register_x - chunk[:, 0]) + numpy.abs(register_y - chunk[:, 1])
        best = numpy.minimum(best, distance.min(axis=1))
    return best


def table(rows):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    return ["  ".join([row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:-1], widths[1:-1])]
                      + [row[-1]]).rstrip() for row in rows]


def main():
    parser = argparse.ArgumentParser(description="Distance from every register to the nearest spare of each kind.")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with masters (repeat)")
    parser.add_argument("--limit", type=float, default=25.0, help="largest distance allowed, um")
    parser.add_argument("--report", help="also write the output to this file")
    arguments = parser.parse_args()

    try:
        sizes = read_sizes(arguments.lef)
        design, units, components = read_components(arguments.def_path)
        errors = []
        registers = []
        spares = {kind: [] for kind in KINDS}
        for name, master, place, number in components:
            spare = name.startswith("spare_")
            if not spare and not master.startswith(REGISTER_PREFIXES):
                continue
            if master not in sizes:
                raise Unreadable(f"{arguments.def_path}:{number}: component {name} has master {master}, "
                                 "which is in no LEF given")
            if place is None:
                raise Unreadable(f"{arguments.def_path}:{number}: component {name} is not placed")
            if not spare:
                registers.append((name, center(place, sizes[master], units)))
                continue
            found, error = spare_kind(name, master)
            if error:
                errors.append(f"{arguments.def_path}:{number}: {error}")
                continue
            spares[found[1]].append(center(place, sizes[master], units))
    except Unreadable as error:
        print(f"error: {error}", file=sys.stderr)
        print("spare reach: cannot run", file=sys.stderr)
        sys.exit(2)

    lines = [f"{design}: {len(registers)} registers, {len(spares['tie'])} islands, "
             f"limit {arguments.limit:g} um, from {arguments.def_path}", ""]
    rows = [["kind", "spares", "worst um", "beyond limit", "register"]]
    failed = bool(errors)
    positions = numpy.array([place for _, place in registers]).reshape(-1, 2)
    for group, kinds in GROUPS:
        places = numpy.array([place for kind in kinds for place in spares[kind]]).reshape(-1, 2)
        if not len(places) or not len(positions):
            rows.append([group, str(len(places)), "-", "-", "-"])
            failed = True
            continue
        distances = nearest(positions, places)
        worst = int(distances.argmax())
        beyond = int((distances > arguments.limit).sum())
        failed = failed or beyond > 0
        rows.append([group, str(len(places)), f"{distances[worst]:.3f}", str(beyond), registers[worst][0]])
    lines += table(rows)
    lines.append("")
    lines += [f"error: {error}" for error in errors]
    if not registers:
        lines.append("error: no register in the DEF")
    if not any(spares.values()):
        lines.append("error: no spare in the DEF")
    lines.append(f"spare reach: {'FAIL' if failed else 'PASS'}")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
