#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

from cell_models import write_cell_models

FLOPS = ("SDFH", "SDFL")
PLAIN_FLOPS = ("DFF",)
UNSCANNED = (
    (r"_sync\.stage\d_q", "synchronizer flop, kept off the chains so that no chain runs through a crossing"),
    (r"^spare_\d+_flop$", "spare flop with D tied low, kept off the chains so that the chains stay as in the grade"),
)
LATCHES = ("DLL", "DHL")
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINVDC")


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Trace the scan chains of a flat netlist and write the testbench that flushes a pattern through each.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="cft")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--stdcell", required=True, help="folder of the kit's cell models")
    parser.add_argument("--out", required=True, help="folder for the testbench, the cell models and the chain list")
    parser.add_argument("--seed", type=int, default=1)
    return parser.parse_args()


def net_name(text):
    return text.strip().lstrip("\\").strip()


# NETLIST
# Each net maps to its driver: an instance output pin, or the right side of an assign.
def read_netlist(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S)
    body = re.search(rf"module\s+\\?{re.escape(top)}\b.*?;(.*?)endmodule", text, flags=re.S)
    if body is None:
        sys.exit(f"scan_sim: no module {top} in {path}")
    instances, drivers, aliases = {}, {}, {}
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "reg"):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            aliases[net_name(left)] = net_name(right)
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if found is None:
            continue
        master, name, connections = found.groups()
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections)}
        name = net_name(name)
        instances[name] = (master, pins)
        for pin in ("QN", "Q", "Y", "GCLK", "L", "H"):
            if pin in pins and pins[pin]:
                drivers[pins[pin]] = (name, pin)
    return instances, drivers, aliases


# CHAINS
# From scan_out back to scan_in: flops count a cycle and invert (their only
# output is QN), latches pass, buffers pass and inverters invert.
def trace(chain, instances, drivers, aliases, on_chain):
    net, length, invert, steps = f"scan_out[{chain}]", 0, 0, 0
    while steps < 1_000_000:
        steps += 1
        if re.fullmatch(r"scan_in\[(\d+)\]", net):
            if net != f"scan_in[{chain}]":
                return None, f"reaches {net}"
            return (length, invert), f"{length} flops{', inverted' if invert else ''}"
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            return None, f"net {net} has no driver"
        name, pin = drivers[net]
        master, pins = instances[name]
        if master.startswith(FLOPS) and pin == "QN":
            on_chain.add(name)
            length, invert, net = length + 1, invert ^ 1, pins.get("SI", "")
        elif master.startswith(LATCHES):
            net = pins.get("D", "")
        elif master.startswith(BUFFERS):
            net = pins.get("A", "")
        elif master.startswith(INVERTERS):
            invert, net = invert ^ 1, pins.get("A", "")
        else:
            return None, f"stops at {name} ({master})"
    return None, "does not end"


TESTBENCH = """`timescale 1ns/1ps
module {top}_scan_tb;
  localparam int CHAINS = {chains};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inverts}}};
  localparam int CYCLES = {cycles};

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  int failures = 0;

  // Shift mode: both clocks at the same edge, as the tester drives them.
  {top} dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(1'b1),
    .hresetn(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 begin
    clk = ~clk;
    hclk = ~hclk;
  end

  initial begin
    int seed;
    seed = {seed};
    for (int t = 0; t < CYCLES; t++)
      pattern[t] = $random(seed);
    for (int t = 0; t < CYCLES; t++) begin
      #1 scan_in = pattern[t];
      #3 seen[t] = scan_out;
      #6;
    end

    // A chain of L flops shows at cycle s what went in at cycle s - L.
    for (int c = 0; c < CHAINS; c++) begin
      int wrong;
      wrong = 0;
      if (LENGTH[c] == 0) begin
        $error("SCAN chain %0d: the netlist has no path from scan_in to scan_out", c);
        failures++;
        continue;
      end
      for (int s = LENGTH[c]; s < CYCLES; s++)
        if (seen[s][c] !== (pattern[s - LENGTH[c]][c] ^ INVERT[c]))
          wrong++;
      if (wrong) begin
        $error("SCAN chain %0d: %0d of %0d bits wrong after %0d flops", c, wrong, CYCLES - LENGTH[c], LENGTH[c]);
        failures++;
      end else
        $display("SCAN chain %0d: %0d bits out after %0d flops", c, CYCLES - LENGTH[c], LENGTH[c]);
    end
    $display("SCAN %0d of %0d chains failed", failures, CHAINS);
    $finish;
  end
endmodule
"""


def main():
    args = parse_arguments()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    instances, drivers, aliases = read_netlist(args.netlist, args.top)

    on_chain = set()
    results = [trace(chain, instances, drivers, aliases, on_chain) for chain in range(args.chains)]
    with open(out / "chains.txt", "w") as listing:
        for chain, (found, note) in enumerate(results):
            line = f"chain {chain}: {note}"
            print(f"SCAN {line}")
            listing.write(line + "\n")

    # Every flop off the chains needs a reason, or the run fails.
    unexplained = 0
    for name, (master, pins) in sorted(instances.items()):
        if not master.startswith(FLOPS + PLAIN_FLOPS) or name in on_chain:
            continue
        reason = next((text for pattern, text in UNSCANNED if re.search(pattern, name)), None)
        unexplained += reason is None
        print(f"SCAN unscanned {name} ({master}): {reason or 'no reason known'}")
    if unexplained:
        sys.exit(f"scan_sim: {unexplained} flops are on no chain without a known reason")
    lengths = [found[0] if found else 0 for found, _ in results]
    inverts = [found[1] if found else 0 for found, _ in results]

    write_cell_models(args.stdcell, out / "cells.v")
    (out / "scan_tb.sv").write_text(TESTBENCH.format(
        top=args.top, chains=args.chains, seed=args.seed, cycles=max(lengths) + 64,
        lengths=", ".join(map(str, lengths)), inverts=", ".join(f"1'b{bit}" for bit in inverts)))


if __name__ == "__main__":
    main()
