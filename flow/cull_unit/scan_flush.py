#!/usr/bin/env python3
"""Shift a random pattern through all sixteen scan chains of the top and its slices in Icarus."""

import argparse
import pathlib
import random
import re
import subprocess
import sys
import time

# The clock gate's latch is a statetable in Liberty, which Yosys leaves out
GATE_MODEL = """
module {name} (input CLK, input ENA, input SE, output GCLK);
  reg open;
  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""

BENCH = """
`timescale 1ns/1ps
module scan_flush;
  reg clk = 1'b0;
  reg [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;
  reg [{last}:0] pattern [0:15];
  integer cycle;
  integer chain;
  integer misses = 0;
  integer checked = 0;
  reg expected;

  cull_unit dut (
{ties}
    .clk(clk),
    .rst_n(1'b0),
    .ctl_rst_n(1'b0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
{patterns}
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      for (chain = 0; chain < 16; chain = chain + 1)
        scan_in[chain] = pattern[chain][{last} - cycle];
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      for (chain = 0; chain < 16; chain = chain + 1)
        if (cycle + 1 >= length(chain)) begin
          expected = pattern[chain][{last} - (cycle + 1 - length(chain))] ^ (length(chain) % 2);
          checked = checked + 1;
          if (scan_out[chain] !== expected) begin
            if (misses < 10)
              $display("miss: chain %0d cycle %0d scan_out %b expected %b", chain, cycle, scan_out[chain], expected);
            misses = misses + 1;
          end
        end
    end
    $display("checked %0d bits, %0d misses", checked, misses);
    $finish;
  end

  function integer length(input integer index);
    case (index)
{lengths}
    endcase
  endfunction
endmodule
"""


def read_chains(path, fields):
    """Lines 'chain N ...' of a chain list, split into words"""
    chains = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "chain":
            if len(words) < fields:
                sys.exit(f"short chain line in {path}: {line[:80]}")
            chains[int(words[1])] = words
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="scanned netlist of the top")
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the top's scan step")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-chains", required=True, help="scan_chains.txt of the slice's scan step")
    parser.add_argument("--libs", required=True, nargs="+", help="Liberty files of one corner")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cut", type=int, help="chain whose middle top flop loses its scan input (a check of this script)")
    args = parser.parse_args()
    start = time.monotonic()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Chain lengths
    # A top chain line reads: chain, index, slice instance, slice chain, top
    # flops, lockup latches, then the latches and flops in order. Latches open
    # on the low phase and add no cycle, and each flop inverts.
    slice_chains = read_chains(args.slice_chains, 3)
    top_chains = read_chains(args.chains, 6)
    if sorted(top_chains) != list(range(16)):
        sys.exit(f"expected chains 0 to 15 in {args.chains}, found {sorted(top_chains)}")
    lengths = []
    top_flops = []
    for chain in range(16):
        words = top_chains[chain]
        slice_chain, flops, latches = int(words[3]), int(words[4]), int(words[5])
        members = words[6:]
        if len(members) != flops + latches:
            sys.exit(f"chain {chain} lists {len(members)} members, not {flops} flops and {latches} latches")
        if slice_chain not in slice_chains:
            sys.exit(f"chain {chain} runs through slice chain {slice_chain}, which {args.slice_chains} lacks")
        lengths.append(int(slice_chains[slice_chain][2]) + flops)
        top_flops.append([name for name in members if not name.startswith("scan_lockup_")])

    # Cell models
    cells = work / "cells.v"
    reads = "; ".join(f"read_liberty -ignore_miss_func {lib}" for lib in args.libs)
    subprocess.run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {cells}"], check=True)
    defined = set(re.findall(r"^module\s+(\w+)", cells.read_text(), re.M))
    netlist_file = pathlib.Path(args.netlist)
    netlist = netlist_file.read_text()
    if args.cut is not None:
        # The database escapes brackets in names, the netlist does not
        flops = top_flops[args.cut]
        flop = flops[len(flops) // 2].replace("\\", "")
        written = re.escape("\\" + flop + " " if re.search(r"\W", flop) else flop)
        netlist, count = re.subn(r"(\s" + written + r"\s*\([^;]*?\.SI\()[^)]*\)", r"\g<1>1'b0)", netlist)
        if count != 1:
            sys.exit(f"could not cut the scan input of {flop}")
        print(f"chain {args.cut} cut at {flop}")
        netlist_file = work / "cut_netlist.v"
        netlist_file.write_text(netlist)
    slice_netlist = pathlib.Path(args.slice_netlist).read_text()
    if not re.search(r"^module cull_slice\s*\(", slice_netlist, re.M):
        sys.exit(f"{args.slice_netlist} holds no module cull_slice")
    extra = []
    for text in (netlist, slice_netlist):
        used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M))
        for name in sorted(used - defined):
            if name.startswith("ICG"):
                extra.append(GATE_MODEL.format(name=name))
            elif re.search(rf"^\s*{name}\s+\S+\s*\(\s*\);", text, re.M):
                extra.append(f"module {name}; endmodule\n")
            else:
                sys.exit(f"no model for {name}")
            defined.add(name)
    (work / "extra_cells.v").write_text("".join(extra))

    # Bench
    rng = random.Random(args.seed)
    cycles = max(lengths) + 64
    # Bit i of a pattern is the i-th character of its literal from the left
    patterns = "\n".join(
        f"    pattern[{chain}] = {cycles}'b" + "".join(rng.choice("01") for _ in range(cycles)) + ";"
        for chain in range(16))
    # Other inputs are held low
    ports = re.search(r"module cull_unit\s*\((.*?)\);", netlist, re.S).group(1)
    ports = [re.sub(r"\\|\s", "", port) for port in ports.split(",")]
    inputs = set(re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\S+?);", netlist, re.M))
    tied = [port for port in ports if port in inputs
            and port not in ("clk", "rst_n", "ctl_rst_n", "scan_en", "test_mode", "scan_in")]
    bench = BENCH.format(
        last=cycles - 1,
        cycles=cycles,
        ties="\n".join(f"    .{port}('0)," for port in tied),
        patterns=patterns,
        lengths="\n".join(f"      {index}: length = {value};" for index, value in enumerate(lengths)))
    (work / "scan_flush.v").write_text(bench)

    binary = work / "scan_flush.vvp"
    subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "scan_flush",
                    str(work / "scan_flush.v"), str(cells), str(work / "extra_cells.v"),
                    *args.models, args.slice_netlist, str(netlist_file)], check=True)
    compiled = time.monotonic()
    result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True)
    print(result.stdout, end="")
    print(f"compile {compiled - start:.0f} s, simulation {time.monotonic() - compiled:.0f} s")
    summary = re.search(r"checked (\d+) bits, (\d+) misses", result.stdout)
    expected_bits = sum(cycles - length + 1 for length in lengths)
    if result.returncode != 0 or not summary:
        sys.exit("scan flush: the simulation did not finish")
    checked, misses = int(summary.group(1)), int(summary.group(2))
    if checked != expected_bits or misses:
        sys.exit(f"scan flush FAILED: {misses} of {checked} bits wrong ({expected_bits} expected)")
    print(f"scan flush passed: chains of {', '.join(map(str, lengths))} flops, {checked} bits")


if __name__ == "__main__":
    main()
