#!/usr/bin/env python3
# Write a testbench that flushes a pseudo-random stream through every scan
# chain of a netlist, from the chain list that the stitch writes. With
# --break CHAIN the middle flop of that chain has its SI forced low, and the
# testbench must then fail.

import argparse
import csv
import pathlib
import re
import sys


def escaped(name):
    # Flat netlist names hold dots and brackets, so they are escaped
    # identifiers. The database names escape the brackets once more.
    return "\\" + name.replace("\\", "") + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--top", default="vcache_slice")
    parser.add_argument("--break", dest="broken", type=int)
    args = parser.parse_args()

    with args.chains.open() as source:
        chains = list(csv.DictReader(source, delimiter="\t"))
    if not chains:
        sys.exit(f"{args.chains}: no chains")
    ports = []
    for chain in chains:
        match_in = re.fullmatch(r"scan_in\[(\d+)\]", chain["scan_in"])
        match_out = re.fullmatch(r"scan_out\[(\d+)\]", chain["scan_out"])
        if not match_in or not match_out or match_in.group(1) != match_out.group(1):
            sys.exit(f"{args.chains}: chain {chain['scan_in']} to {chain['scan_out']} is not one bit of both buses")
        ports.append(int(match_in.group(1)))
    if sorted(ports) != list(range(len(chains))):
        sys.exit(f"{args.chains}: chain bits {sorted(ports)} are not 0 to {len(chains) - 1}")
    if args.broken is not None and args.broken not in ports:
        sys.exit(f"no chain {args.broken} to break")

    count = len(chains)
    lengths = [0] * count
    for bit, chain in zip(ports, chains):
        lengths[bit] = int(chain["flops"])
    longest = max(lengths)
    cycles = longest + 256

    lines = [
        "`timescale 1ns/1ps",
        "module scan_flush_tb;",
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};",
        "",
        "  logic clk = 1'b0;",
        "  logic scan_en = 1'b1;",
        "  logic [CHAINS-1:0] scan_in = '0;",
        "  wire [CHAINS-1:0] scan_out;",
        "  logic [CHAINS-1:0] sent [CYCLES];",
        "  logic [31:0] lfsr = 32'h1;",
        "  int errors = 0;",
        "  int checked = 0;",
        "",
        f"  {args.top} dut (",
        "    .clk (clk),",
        "    .rst_n (1'b1),",
        "    .scan_en (scan_en),",
        "    .scan_in (scan_in),",
        "    .scan_out (scan_out)",
        "  );",
        "",
        "  always #5 clk = ~clk;",
        "",
    ]
    if args.broken is not None:
        middle = next(chain["middle"] for bit, chain in zip(ports, chains) if bit == args.broken)
        lines += [
            "  // broken chain, for the check itself",
            f"  initial force dut.{escaped(middle)}.SI = 1'b0;",
            "",
        ]
    lines += [
        "  // Each cell of a chain passes QN on, so a chain of odd length",
        "  // inverts the stream.",
        "  initial begin",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge clk);",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};",
        "        scan_in[chain] = lfsr[0];",
        "      end",
        "      sent[cycle] = scan_in;",
        "      @(posedge clk);",
        "      #1;",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle + 1 >= LENGTH[chain]) begin",
        "          automatic logic expected = sent[cycle + 1 - LENGTH[chain]][chain] ^ LENGTH[chain][0];",
        "          checked++;",
        "          if (scan_out[chain] !== expected) begin",
        "            errors++;",
        "            if (errors <= 10)",
        "              $display(\"scan_out[%0d] at cycle %0d is %b, expected %b\", chain, cycle, scan_out[chain], expected);",
        "          end",
        "        end",
        "      end",
        "    end",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        "      $display(\"FIGURE scan_chain_%0d_flops %0d\", chain, LENGTH[chain]);",
        "    if (errors != 0 || checked == 0)",
        "      $error(\"scan flush failed: %0d of %0d bits wrong\", errors, checked);",
        "    else",
        "      $display(\"scan flush passed: %0d chains, %0d bits\", CHAINS, checked);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
