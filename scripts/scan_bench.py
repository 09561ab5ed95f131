#!/usr/bin/env python3
"""Writes a testbench that shifts a known pattern through every scan chain of a netlist."""

import argparse
import random
import re
import sys
from pathlib import Path

CHAIN = re.compile(r"chain (\d+): (?:\S+, )?scan_in\[\d+\] to scan_out\[\d+\], (\d+) flops, "
                   r"(?:(inverted|not inverted)|(\d+) inversions)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", re.M)
SCAN_FLOP = re.compile(r"^\s*SDF\w*_ASAP7_75t_\w+\s", re.M)


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        match = CHAIN.match(line)
        if match:
            number, flops, words, inversions = match.groups()
            inverted = words == "inverted" if inversions is None else int(inversions) % 2 == 1
            chains[int(number)] = (int(flops), inverted)
    if not chains:
        sys.exit(f"{path}: no scan chain")
    return chains


def read_module(netlist, top):
    """The ports of the module, with direction and width, and its count of scan flops."""
    text = Path(netlist).read_text()
    start = re.search(rf"^module {re.escape(top)}\b", text, re.M)
    if not start:
        sys.exit(f"{netlist}: no module {top}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {name: (direction, 1 if not high else abs(int(high) - int(low)) + 1)
             for direction, high, low, name in PORT.findall(body)}
    return ports, len(SCAN_FLOP.findall(body))


def chains_of_level(args):
    chains = read_chains(args.chains)
    if args.block_chains:
        block = read_chains(args.block_chains)
        for instance in range(args.blocks):
            for number, chain in block.items():
                chains.setdefault(instance * len(block) + number, chain)
    return dict(sorted(chains.items()))


def connection(name, direction, width, args):
    if direction == "output":
        return f".{name}({name})" if name == args.scan_out else f".{name}()"
    if name in args.clock:
        return f".{name}(clock)"
    if name == args.scan_in:
        return f".{name}({name})"
    if name == args.enable:
        return f".{name}(1'b1)"
    return f".{name}({width}'d0)"


def bench(args):
    chains = chains_of_level(args)
    ports, flops = read_module(args.netlist, args.top)
    chained = sum(length for length, _ in read_chains(args.chains).values())
    if flops != chained:
        sys.exit(f"{args.top} has {flops} scan flops and its own chains {chained}")
    for name in [args.scan_in, args.scan_out, args.enable, *args.clock]:
        if name not in ports:
            sys.exit(f"{args.netlist}: {args.top} has no port {name}")
    width = ports[args.scan_in][1]
    if sorted(chains) != list(range(width)):
        sys.exit(f"chains {sorted(chains)} do not match the {width} bits of {args.scan_in}")

    # one pattern a chain, drawn from a fixed seed
    draw = random.Random(args.seed)
    patterns = [draw.getrandbits(args.pattern) for _ in chains]
    lengths = [flops for flops, _ in chains.values()]
    shifts = max(lengths) + args.pattern
    pins = ",\n    ".join(connection(name, direction, bits, args) for name, (direction, bits) in ports.items())

    return f"""`timescale 1ns / 1ps

module scan_tb;
  localparam int CHAINS = {len(chains)};
  localparam int PATTERN = {args.pattern};
  localparam int SHIFTS = {shifts};
  localparam int LENGTH [CHAINS] = '{{{", ".join(map(str, lengths))}}};
  localparam bit INVERTED [CHAINS] = '{{{", ".join(str(int(inverted)) for _, inverted in chains.values())}}};
  localparam logic [PATTERN-1:0] BITS [CHAINS] = '{{{", ".join(f"{args.pattern}'h{value:x}" for value in patterns)}}};

  logic clock = 1'b0;
  logic [CHAINS-1:0] {args.scan_in} = '0;
  wire [CHAINS-1:0] {args.scan_out};
  int misses [CHAINS];
  int failed = 0;
  int index;
  logic expected;

  always #{args.period / 2:g} clock = ~clock;

  {args.top} dut (
    {pins}
  );

  // The bit driven before rising edge n leaves the chain after edge n + LENGTH - 1.
  initial begin
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        {args.scan_in}[chain] = shift < PATTERN ? BITS[chain][shift] : 1'b0;
      @(posedge clock);
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        index = shift + 1 - LENGTH[chain];
        if (index < 0 || index >= PATTERN) continue;
        expected = BITS[chain][index] ^ INVERTED[chain];
        if ({args.scan_out}[chain] !== expected) begin
          if (misses[chain] == 0)
            $display("chain %0d: bit %0d of the pattern came out as %b, expected %b", chain, index,
                     {args.scan_out}[chain], expected);
          misses[chain]++;
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d of %0d bits wrong", chain, LENGTH[chain],
               INVERTED[chain] ? "inverted" : "not inverted", misses[chain], PATTERN);
      if (misses[chain] != 0) failed++;
    end
    if (failed != 0) $error("scan shift failed on %0d of %0d chains", failed, CHAINS);
    else $display("scan shift passed on %0d chains", CHAINS);
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist that holds the top module")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="scan chain report of this level")
    parser.add_argument("--block-chains", help="scan chain report of a block whose chains pass through this level")
    parser.add_argument("--blocks", type=int, default=0, help="instances of that block, each taking a group of chains")
    parser.add_argument("--clock", action="append", required=True, help="a clock port, driven by the shift clock")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--pattern", type=int, default=64, help="bits shifted through each chain")
    parser.add_argument("--period", type=float, default=10.0, help="shift clock period in ns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    Path(args.output).write_text(bench(args))


if __name__ == "__main__":
    main()
