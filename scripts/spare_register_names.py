#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Give the spare flops that a change used the names of the "
                                                 "registers they hold, in a copy of a netlist for equivalence.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--map", required=True, help="spare map of the change")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    names = {}
    for line in Path(args.map).read_text().splitlines():
        words = line.split()
        if not words or words[0] == "ECO":
            continue
        if len(words) < 3 or not line[0].strip():
            break
        if re.fullmatch(r"spare_i\d+_flop", words[2]):
            names[words[2]] = words[0]
    text = Path(args.netlist).read_text()
    for spare, register in names.items():
        written = register if re.fullmatch(r"[A-Za-z_]\w*", register) else f"\\{register} "
        text, count = re.subn(rf"(\s){spare}(\s+\()", lambda found: f"{found.group(1)}{written}{found.group(2)}", text)
        if count != 1:
            raise SystemExit(f"{spare} is named {count} times as an instance in {args.netlist}")
    Path(args.output).write_text(text)
    print(f"renamed {len(names)} spare flops: " + ", ".join(f"{spare} as {register}" for spare, register in names.items()))


if __name__ == "__main__":
    sys.exit(main())
