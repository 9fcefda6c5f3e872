#!/usr/bin/env python3
import argparse
import csv
import pathlib
import re
import sys


def escaped(name):
    # Flat netlist names hold dots and brackets, so they are escaped
    # identifiers. The database names escape the brackets once more.
    return "\\" + name.replace("\\", "") + " "


def read_chains(path):
    with path.open() as source:
        rows = list(csv.DictReader(source, delimiter="\t"))
    if not rows:
        sys.exit(f"{path}: no chains")
    chains = []
    for row in rows:
        match_in = re.fullmatch(r"scan_in\[(\d+)\]", row.get("scan_in") or "")
        match_out = re.fullmatch(r"scan_out\[(\d+)\]", row.get("scan_out") or "")
        if not match_in or not match_out or match_in.group(1) != match_out.group(1):
            sys.exit(f"{path}: chain {row.get('scan_in')} to {row.get('scan_out')} is not one bit of both buses")
        if not (row.get("flops") or "").isdigit() or int(row["flops"]) == 0 or not row.get("middle"):
            sys.exit(f"{path}: chain {row['scan_in']} has no length or no middle flop")
        chains.append((int(match_in.group(1)), int(row["flops"]), escaped(row["middle"])))
    return chains


def main():
    parser = argparse.ArgumentParser(
        description="Write a testbench that flushes a pseudo-random stream through every scan chain of a netlist.")
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--chains", type=pathlib.Path, help="chain list of the level's own flops")
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("INSTANCE", "FIRST", "CHAINS"),
                        help="a block instance whose chain N runs from scan_in[FIRST + N] to scan_out[FIRST + N]")
    parser.add_argument("--top", default="vcache_slice")
    parser.add_argument("--break", dest="broken", type=int, metavar="PORT",
                        help="force the SI pin of the middle flop of this chain low, for a bench that must fail")
    args = parser.parse_args()

    # chains by port bit
    chains = {}
    sources = []
    if args.chains:
        sources.append(("", 0, args.chains))
    for instance, first, path in args.block:
        if not first.isdigit():
            sys.exit(f"block {instance}: first port {first} is not a number")
        sources.append((instance + ".", int(first), pathlib.Path(path)))
    if not sources:
        sys.exit("no chain list given")
    for prefix, first, path in sources:
        for bit, length, middle in read_chains(path):
            port = first + bit
            if port in chains:
                sys.exit(f"{path}: scan_in[{port}] is listed twice")
            chains[port] = (length, prefix + middle)
    if sorted(chains) != list(range(len(chains))):
        missing = sorted(set(range(max(chains) + 1)) - set(chains))
        sys.exit(f"chains leave scan ports {missing} out")
    if args.broken is not None and args.broken not in chains:
        sys.exit(f"no chain {args.broken} to break")

    count = len(chains)
    lengths = [chains[port][0] for port in range(count)]
    cycles = max(lengths) + 256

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
        "  int wrong [CHAINS];",
        "  int checked [CHAINS];",
        "  int errors = 0;",
        "  int unchecked = 0;",
        "  int bits = 0;",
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
        lines += [
            "  // broken chain, for the check itself",
            f"  initial force dut.{chains[args.broken][1]}.SI = 1'b0;",
            "",
        ]
    lines += [
        "  // Each cell of a chain passes QN on, so a chain of odd length",
        "  // inverts the stream.",
        "  initial begin",
        "    if ($bits(dut.scan_in) != CHAINS || $bits(dut.scan_out) != CHAINS) begin",
        "      $error(\"scan flush failed: %0d chains listed for %0d scan ports\", CHAINS, $bits(dut.scan_out));",
        "      $finish;",
        "    end",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      wrong[chain] = 0;",
        "      checked[chain] = 0;",
        "    end",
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
        "          checked[chain]++;",
        "          if (scan_out[chain] !== expected) begin",
        "            wrong[chain]++;",
        "            errors++;",
        "            if (errors <= 10)",
        "              $display(\"scan_out[%0d] at cycle %0d is %b, expected %b\", chain, cycle, scan_out[chain], expected);",
        "          end",
        "        end",
        "      end",
        "    end",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        "      $display(\"FIGURE scan_chain_%0d_flops %0d\", chain, LENGTH[chain]);",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (wrong[chain] != 0 || checked[chain] == 0)",
        "        $display(\"chain %0d: %0d of %0d bits wrong\", chain, wrong[chain], checked[chain]);",
        "      if (checked[chain] == 0)",
        "        unchecked++;",
        "      bits += checked[chain];",
        "    end",
        "    if (errors != 0 || unchecked != 0)",
        "      $error(\"scan flush failed: %0d of %0d bits wrong\", errors, bits);",
        "    else",
        "      $display(\"scan flush passed: %0d chains, %0d bits\", CHAINS, bits);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
