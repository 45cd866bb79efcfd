#!/usr/bin/env python3
# usage: scan_shift_tb.py NETLIST CHAINS [--block NETLIST CHAINS] --output TESTBENCH

import argparse
import re
import sys

MARGIN = 100
CLOCKS = ("clk", "pclk")
HELD_HIGH = ("scan_en", "test_mode", "rst_n", "presetn")
LFSR_STEP = [
    "  function [31:0] step(input [31:0] state);",
    "    step = state[0] ? (state >> 1) ^ 32'h80200003 : state >> 1;",
    "  endfunction",
    "",
]


def read_ports(netlist):
    text = open(netlist).read()
    module = re.search(r"^module\s+(\S+)\s*\(", text, re.M)
    if not module:
        sys.exit(f"scan_shift_tb: no module in {netlist}")
    end = text.index("endmodule", module.end())
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;",
                             text[module.end():end], re.M):
        direction, msb, lsb, name = match.groups()
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports.append((direction, name, width))
    return module.group(1), ports, text


def read_chains(path, netlist_text):
    # The database escapes brackets in a name, and Verilog writes such a name
    # as an escaped identifier.
    instances = set(name.lstrip("\\") for name in
                    re.findall(r"^\s*\S+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", netlist_text, re.M))
    lengths = {}
    with open(path) as chains:
        header = chains.readline().split()
        if header[:3] != ["chain", "position", "instance"]:
            sys.exit(f"scan_shift_tb: {path} does not start with a chain list header")
        for number, line in enumerate(chains, start=2):
            fields = line.split()
            if len(fields) < 3:
                sys.exit(f"scan_shift_tb: {path} line {number} is not a chain entry")
            chain, position = int(fields[0]), int(fields[1])
            if position != lengths.get(chain, 0):
                sys.exit(f"scan_shift_tb: {path} line {number} is out of order")
            if fields[2].replace("\\", "") not in instances:
                sys.exit(f"scan_shift_tb: {path} line {number} names {fields[2]}, which the netlist lacks")
            lengths[chain] = position + 1
    if not lengths:
        sys.exit(f"scan_shift_tb: {path} lists no chain")
    return lengths


def list_chains(netlist, chain_list, block=None):
    module, ports, text = read_ports(netlist)
    width = dict((name, size) for _, name, size in ports)
    if "scan_in" not in width or width.get("scan_out") != width["scan_in"]:
        sys.exit(f"scan_shift_tb: {module} has no matching scan_in and scan_out")
    count = width["scan_in"]

    # CHAINS
    # Chain k of the block instance that sorts b-th is top chain b*K+k, K
    # being the block's chain count.
    chains = {}
    for chain, length in read_chains(chain_list, text).items():
        chains[chain] = (length, f"scan_in[{chain}] to scan_out[{chain}]")
    if block:
        block_module, _, block_text = read_ports(block[0])
        block_chains = read_chains(block[1], block_text)
        per_block = len(block_chains)
        instances = re.findall(rf"^\s*{re.escape(block_module)}\s+(\S+)\s*\(", text, re.M)
        instances.sort(key=lambda name: int(re.search(r"(\d+)$", name).group(1)))
        if not instances:
            sys.exit(f"scan_shift_tb: {module} has no instance of {block_module}")
        for index, instance in enumerate(instances):
            for chain, length in block_chains.items():
                top = index * per_block + chain
                if top in chains:
                    sys.exit(f"scan_shift_tb: chain {top} is listed twice")
                chains[top] = (length, f"{instance} chain {chain}")
    for chain in range(count):
        if chain not in chains:
            sys.exit(f"scan_shift_tb: no chain is listed for scan_in[{chain}]")
    return module, ports, [chains[chain] for chain in range(count)]


def connect_ports(ports, signals):
    connections = []
    for direction, name, size in ports:
        if name in signals:
            signal = signals[name]
        elif direction == "input":
            signal = f"{size}'d0"
        else:
            signal = ""
        connections.append(f"    .{name}({signal})")
    return ",\n".join(connections)


def chain_lengths(chains):
    return [f"    length[{chain}] = {length};" for chain, (length, _) in enumerate(chains)]


def bench_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--block", nargs=2, metavar=("NETLIST", "CHAINS"),
                        help="a hardened block whose instances carry chains of their own")
    parser.add_argument("--output", required=True)
    return parser


def write_bench(path, lines):
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def main():
    args = bench_arguments().parse_args()

    module, ports, chains = list_chains(args.netlist, args.chains, args.block)
    count = len(chains)
    cycles = max(length for length, _ in chains) + MARGIN

    # DUT PORTS
    signals = {"scan_in": "scan_in", "scan_out": "scan_out"}
    signals.update((name, "clock") for name in CLOCKS)
    signals.update((name, "1'b1") for name in HELD_HIGH)

    lines = [
        "`timescale 1ns/10ps",
        "module scan_shift_tb;",
        "",
        f"  localparam CHAINS = {count};",
        f"  localparam CYCLES = {cycles};",
        "",
        "  reg              clock;",
        "  reg  [CHAINS-1:0] scan_in;",
        "  wire [CHAINS-1:0] scan_out;",
        "  integer          length [0:CHAINS-1];",
        "  reg  [31:0]      source [0:CHAINS-1];",
        "  reg  [31:0]      reference [0:CHAINS-1];",
        "  integer          errors [0:CHAINS-1];",
        "  integer          first [0:CHAINS-1];",
        "  integer          cycle;",
        "  integer          k;",
        "  integer          failed;",
        "  reg              expected;",
        "",
        f"  {module} dut (",
        connect_ports(ports, signals),
        "  );",
        "",
        *LFSR_STEP,
        "  initial begin",
    ]
    lines += chain_lengths(chains)
    lines += [
        "    for (k = 0; k < CHAINS; k = k + 1) begin",
        "      source[k] = 32'h1234567 + 32'h9e3779b9 * k;",
        "      reference[k] = source[k];",
        "      errors[k] = 0;",
        "      first[k] = -1;",
        "    end",
        "    clock = 1'b0;",
        "    scan_in = {CHAINS{1'b0}};",
        "",
        "    // Before edge n of a chain of n flops, scan_out shows the bit",
        "    // that went in before edge 0, inverted once for each flop.",
        "    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
        "      for (k = 0; k < CHAINS; k = k + 1) begin",
        "        if (cycle >= length[k]) begin",
        "          expected = reference[k][0] ^ length[k][0];",
        "          if (scan_out[k] !== expected) begin",
        "            if (errors[k] == 0)",
        "              first[k] = cycle;",
        "            errors[k] = errors[k] + 1;",
        "          end",
        "          reference[k] = step(reference[k]);",
        "        end",
        "        scan_in[k] = source[k][0];",
        "        source[k] = step(source[k]);",
        "      end",
        "      #2.5 clock = 1'b1;",
        "      #2.5 clock = 1'b0;",
        "    end",
        "",
        "    failed = 0;",
    ]
    for chain in range(count):
        length, name = chains[chain]
        lines += [
            f"    if (errors[{chain}] != 0) begin",
            f"      $display(\"FAIL chain {chain} ({name}, {length} flops): %0d of %0d bits wrong, first at shift %0d\",",
            f"               errors[{chain}], CYCLES - {length}, first[{chain}]);",
            "      failed = failed + 1;",
            "    end",
        ]
    lines += [
        "    if (failed == 0)",
        f"      $display(\"PASS all %0d chains returned their pattern over %0d shifts\", CHAINS, CYCLES);",
        "    else",
        "      $display(\"FAIL %0d of %0d chains\", failed, CHAINS);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    write_bench(args.output, lines)


if __name__ == "__main__":
    main()
