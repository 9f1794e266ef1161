#!/usr/bin/env python3
"""Scan shift testbench generator for a gate-level netlist of either level."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

PORT = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+?)\s*;", re.M)
PHYSICAL = re.compile(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s+\S+\s*\(\s*\)\s*;", re.M)
EXTRA_CYCLES = 200


def fail(message):
    print(f"scan_shift_tb: {message}")
    sys.exit(1)


def module_text(path, name):
    text = Path(path).read_text()
    match = re.search(rf"^module\s+{re.escape(name)}\s*\(", text, re.M)
    if not match:
        fail(f"no module {name} in {path}")
    end = text.find("endmodule", match.end())
    return text[match.start():end]


def ports(text):
    """Ports as {name: (direction, width)}, up to the first wire."""
    header = text[:text.find(" wire ")] if " wire " in text else text
    found = {}
    for direction, high, low, name in PORT.findall(header):
        width = abs(int(high) - int(low)) + 1 if high else 1
        found[name] = (direction, width)
    return found


def chain_lengths(path):
    """Flop count per chain index, with the positions checked for gaps."""
    positions = defaultdict(set)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3:
            fail(f"{path}:{number}: expected 'chain position instance'")
        positions[int(fields[0])].add(int(fields[1]))
    lengths = {}
    for chain, seen in positions.items():
        if seen != set(range(len(seen))):
            fail(f"{path}: chain {chain} has gaps in its positions")
        lengths[chain] = len(seen)
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["pdaf_corr", "pdaf_engine"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-chains")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--stubs", required=True)
    args = parser.parse_args()

    text = module_text(args.netlist, args.level)
    dut_ports = ports(text)
    for name in ("clk", "ring_clk", "scan_en", "scan_in", "scan_out"):
        if name not in dut_ports:
            fail(f"{args.level} has no port {name}")
    chains = dut_ports["scan_in"][1]
    if dut_ports["scan_out"][1] != chains:
        fail("scan_in and scan_out differ in width")

    lengths = chain_lengths(args.chains)

    # Map each partition's chains onto the top pins that pass them through
    if args.level == "pdaf_engine":
        if not (args.partition_netlist and args.partition_chains):
            fail("the top needs --partition-netlist and --partition-chains")
        partition_chains = ports(module_text(args.partition_netlist, "pdaf_corr"))["scan_in"][1]
        instances = sorted(re.findall(r"^\s*pdaf_corr\s+(\S+)\s*\(", text, re.M),
                           key=lambda name: [int(part) if part.isdigit() else part
                                             for part in re.split(r"(\d+)", name)])
        if len(instances) != 4:
            fail(f"expected 4 pdaf_corr instances in the top, found {len(instances)}")
        own = chains - len(instances) * partition_chains
        inner = chain_lengths(args.partition_chains)
        for number, instance in enumerate(instances):
            for chain, length in inner.items():
                index = own + number * partition_chains + chain
                if index in lengths:
                    fail(f"chain {index} is both the top's own and {instance}'s chain {chain}")
                lengths[index] = length
        print(f"scan_shift_tb: {own} own chains, {instances[0]} to {instances[-1]} from chain {own} on")

    missing = [index for index in range(chains) if index not in lengths]
    if missing:
        fail(f"no flop count for scan_out[{missing[0]}] ({len(missing)} chains without one)")
    extra = sorted(set(lengths) - set(range(chains)))
    if extra:
        fail(f"chain {extra[0]} has no scan port")
    cycles = max(lengths.values()) + EXTRA_CYCLES

    # Declare and connect the ports
    declarations = []
    connections = []
    for name, (direction, width) in dut_ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            value = "1'b1" if name == "scan_en" else "'0"
            declarations.append(f"  reg {vector}{name} = {value};")
        else:
            declarations.append(f"  wire {vector}{name};")
        connections.append(f"    .{name}({name})")
    length_lines = [f"    length[{index}] = {lengths[index]};" for index in range(chains)]

    bench = f"""// Scan shift testbench of {args.level}, written by scripts/scan_shift_tb.py

`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS = {chains};
  localparam CYCLES = {cycles};

{chr(10).join(declarations)}

  {args.level} dut (
{("," + chr(10)).join(connections)}
  );

  integer length [0:CHAINS-1];
  reg sent [0:CHAINS-1][0:CYCLES-1];
  reg [31:0] state [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer first_error [0:CHAINS-1];
  reg expected;
  integer chain;
  integer cycle;
  integer failed;
  integer flops;

  initial begin
{chr(10).join(length_lines)}

    // Seed one xorshift generator per chain
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      state[chain] = 32'h9e3779b9 * (chain + 1) ^ {args.seed};
      errors[chain] = 0;
      first_error[chain] = -1;
    end
    $display("scan_shift_tb: %0d chains, %0d shift cycles", CHAINS, CYCLES);

    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      // Compare each scan output with the bit sent one chain length ago
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain]) begin
          expected = sent[chain][cycle - length[chain]] ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              first_error[chain] = cycle;
              $display("scan_shift_tb: chain %0d cycle %0d: scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
            end
            errors[chain] = errors[chain] + 1;
          end
        end
      end

      // Send the next pseudo-random bit
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end

      #5;
      clk = 1'b1;
      ring_clk = 1'b1;
      #5;
      clk = 1'b0;
      ring_clk = 1'b0;
      if (cycle % 250 == 249) begin
        $display("scan_shift_tb: %0d of %0d cycles", cycle + 1, CYCLES);
      end
    end

    // Report every chain
    failed = 0;
    flops = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      flops = flops + length[chain];
      if (errors[chain] != 0) begin
        failed = failed + 1;
        $display("scan_shift_tb: chain %0d FAIL, %0d flops, %0d of %0d bits wrong from cycle %0d",
                 chain, length[chain], errors[chain], CYCLES - length[chain], first_error[chain]);
      end else begin
        $display("scan_shift_tb: chain %0d ok, %0d flops, %0d bits compared",
                 chain, length[chain], CYCLES - length[chain]);
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops", CHAINS, flops);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
"""
    Path(args.out).write_text(bench)

    # Give the physical-only cells, which have no Liberty, empty modules
    netlists = [args.netlist] + ([args.partition_netlist] if args.level == "pdaf_engine" else [])
    physical = sorted({name for path in netlists for name in PHYSICAL.findall(Path(path).read_text())})
    stubs = [f"// Physical-only cells, written by scripts/scan_shift_tb.py\n"]
    stubs += [f"module {name};\nendmodule\n" for name in physical]
    Path(args.stubs).write_text("\n".join(stubs))
    print(f"scan_shift_tb: {chains} chains of {min(lengths.values())} to {max(lengths.values())} flops, "
          f"{cycles} cycles, bench in {args.out}")


if __name__ == "__main__":
    main()
