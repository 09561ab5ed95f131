"""Adds the clock, start, memory and reset rules to the slice miter.

The miter is the one that Yosys writes for the original and the mutated
slice, both flattened, with every register a plain $dff. A register behind
a clock gate is moved to the main clock and holds its value whenever the
gate's enable is low, which is what the latch-based gate does at a rising
edge. Every register of the gold copy is paired by name with its twin in
the mutated copy, and both read one free value in the first step, so the
two copies start in the same state. Each pair of memory black boxes is
replaced by one memory rule, which feeds both copies the same free read
data and asserts that their pins agree. The reset input is driven by the
reset rule.
"""

import re
import sys

CELL = re.compile(r"\n((?:  attribute [^\n]*\n)*)  cell (\S+) (\S+)\n(.*?)\n  end(?=\n)", re.S)


def pin(body, name):
    match = re.search(rf"\n?    connect \\{name} ([^\n]*)", body)
    return match.group(1).strip() if match else None


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    cells = [(m.group(2), m.group(3), m.group(4)) for m in CELL.finditer(text)]
    wires = []
    added = []

    # clock gates, from gated clock to enable
    latch = {pin(body, "Q"): pin(body, "D") for kind, _, body in cells if kind == "$dlatch"}
    gated = {}
    for kind, _, body in cells:
        if kind != "$and":
            continue
        a, b = pin(body, "A"), pin(body, "B")
        if b in latch and a not in latch:
            gated[pin(body, "Y")] = (a, latch[b])
        elif a in latch and b not in latch:
            gated[pin(body, "Y")] = (b, latch[a])
    if not gated:
        sys.exit("no clock gates found")

    # registers of each copy, keyed by the signal without the copy's prefix
    state = {"gold": {}, "gate": {}}
    edits = {}
    for kind, name, body in cells:
        if kind == "$dlatch":
            continue
        if re.match(r"\$(a|s)?(dff|ff|dlatch|aldff|dffsr)", kind) and kind != "$dff":
            sys.exit(f"register kind {kind} left in the miter")
        if kind != "$dff":
            continue
        q, d, clock = pin(body, "Q"), pin(body, "D"), pin(body, "CLK")
        width = int(re.search(r"parameter \\WIDTH (\d+)", body).group(1))
        copies = set(re.findall(r"\\(gold|gate)\.", q))
        if len(copies) != 1:
            sys.exit(f"register output of neither or both copies: {q}")
        copy = copies.pop()
        number = len(edits)
        raw = f"\\start.raw{number}"
        wires.append(f"  wire width {width} {raw}")
        if clock in gated:
            clock, enable = gated[clock]
            held = f"\\start.held{number}"
            wires.append(f"  wire width {width} {held}")
            added.append(
                f"  cell $mux \\start.hold{number}\n    parameter \\WIDTH {width}\n"
                f"    connect \\A {q}\n    connect \\B {d}\n    connect \\S {enable}\n"
                f"    connect \\Y {held}\n  end")
            d = held
        edits[name] = (clock, d, raw)
        state[copy][q.replace(f"\\{copy}.", "\\.")] = (q, raw, width)
    if state["gold"].keys() != state["gate"].keys():
        sys.exit("the two copies hold different registers")

    def rewrite(match):
        name, body = match.group(3), match.group(4)
        if name not in edits:
            return match.group(0)
        clock, d, raw = edits[name]
        body = re.sub(r"(connect \\CLK )[^\n]*", lambda m: m.group(1) + clock, body)
        body = re.sub(r"(connect \\D )[^\n]*", lambda m: m.group(1) + d, body)
        body = re.sub(r"(connect \\Q )[^\n]*", lambda m: m.group(1) + raw, body)
        return f"\n{match.group(1)}  cell {match.group(2)} {name}\n{body}\n  end"
    text = CELL.sub(rewrite, text)

    # one start state for both copies
    names = sorted(state["gold"])
    total = sum(state["gold"][name][2] for name in names)
    wires.append(f"  wire \\start.init\n  wire width {total} \\start.state")
    added.append(
        f"  cell \\start_rule \\start\n    parameter \\WIDTH {total}\n"
        f"    connect \\init \\start.init\n    connect \\state \\start.state\n  end")
    offset = 0
    for number, name in enumerate(names):
        for copy in ("gold", "gate"):
            q, raw, width = state[copy][name]
            added.append(
                f"  cell $mux \\start.{copy}{number}\n    parameter \\WIDTH {width}\n"
                f"    connect \\A {raw}\n    connect \\B \\start.state [{offset + width - 1}:{offset}]\n"
                f"    connect \\S \\start.init\n    connect \\Y {q}\n  end")
        offset += width

    # one memory rule for each pair of macros
    memories = {"gold": {}, "gate": {}}
    def cut(match):
        if not match.group(2).startswith("\\memory_port_"):
            return match.group(0)
        copy, name = re.match(r"\\(gold|gate)\.(.*)", match.group(3)).groups()
        bits = int(match.group(2).rsplit("_", 1)[1])
        memories[copy][name] = (bits, pin(match.group(4), "pins"), pin(match.group(4), "read_data"))
        return ""
    text = CELL.sub(cut, text)
    if memories["gold"].keys() != memories["gate"].keys() or not memories["gold"]:
        sys.exit("the two copies hold different memories")
    for name in sorted(memories["gold"]):
        bits, gold_pins, gold_data = memories["gold"][name]
        _, gate_pins, gate_data = memories["gate"][name]
        wire = f"\\memory.{name}.read_data"
        wires.append(f"  wire width {bits} {wire}")
        added.append(
            f"  cell \\memory_pair \\memory.{name}\n"
            f"    parameter \\PINS {bits + 10}\n    parameter \\BITS {bits}\n"
            f"    connect \\gold_pins {gold_pins}\n    connect \\gate_pins {gate_pins}\n"
            f"    connect \\read_data {wire}\n  end\n"
            f"  connect {gold_data} {wire}\n  connect {gate_data} {wire}")

    # reset from the rule
    text, count = re.subn(r"\n  wire input \d+ \\in_rst_n\n", "\n  wire \\\\in_rst_n\n", text)
    if count != 1:
        sys.exit("no input in_rst_n")
    added.append("  cell \\reset_rule \\reset\n    connect \\rst_n \\in_rst_n\n  end")

    head, module, tail = text.partition("\nmodule \\miter\n")
    body, end, rest = tail.partition("\nend\n")
    open(target, "w").write(head + module + "\n".join(wires) + "\n" + body + "\n" + "\n".join(added) + end + rest)
    print(f"{len(names)} registers, {total} bits, of which {sum(1 for e in edits.values() if e[1].startswith(chr(92) + 'start.held')) // 2} "
          f"behind clock gates, and {len(memories['gold'])} memories paired")


main()
