"""Turn an output port of a flat gate netlist into an inner wire, for a check
against a reference that lacks the port."""

import re
import sys

port = sys.argv[1]
text = sys.stdin.read()
header, rest = text.split(";", 1)
names = [name.strip() for name in header[header.index("(") + 1:header.rindex(")")].split(",")]
header = header[:header.index("(") + 1] + ",\n    ".join(name for name in names if name != port) + ")"
rest = re.sub(r"^(\s*)output(\s+(?:\[[^]]*\]\s*)?)" + re.escape(port) + r"\s*;", r"\1wire\2" + port + ";", rest, count=1, flags=re.M)
sys.stdout.write(header + ";" + rest)
