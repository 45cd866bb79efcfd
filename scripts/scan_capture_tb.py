#!/usr/bin/env python3
# usage: scan_capture_tb.py NETLIST CHAINS [--block NETLIST CHAINS] [--capture-cycles N] [--scan-en-in-capture] --output TESTBENCH

import sys

# Bytecode is switched off so that importing scan_shift_tb leaves no
# __pycache__ folder in the checkout.
sys.dont_write_bytecode = True

from scan_shift_tb import (CLOCKS, LFSR_STEP, MARGIN, bench_arguments, chain_lengths, connect_ports,
                           list_chains, write_bench)

HELD_HIGH = ("rst_n", "presetn")


def main():
    parser = bench_arguments()
    parser.add_argument("--capture-cycles", type=int, default=64)
    parser.add_argument("--scan-en-in-capture", action="store_true",
                        help="keep scan_en high through the capture cycles, which must fail")
    args = parser.parse_args()
    if args.capture_cycles < 0:
        parser.error("--capture-cycles must not be negative")

    module, ports, chains = list_chains(args.netlist, args.chains, args.block)
    count = len(chains)
    longest = max(length for length, _ in chains)

    # DUT PORTS
    common = {"scan_en": "scan_en", "test_mode": "test_mode"}
    common.update((name, "clock") for name in CLOCKS)
    common.update((name, "1'b1") for name in HELD_HIGH)
    instances = []
    for instance in ("toggled", "quiet"):
        signals = dict(common, scan_in=f"scan_in_{instance}", scan_out=f"scan_out_{instance}")
        instances += [
            f"  {module} {instance} (",
            connect_ports(ports, signals),
            "  );",
            "",
        ]

    lines = [
        "`timescale 1ns/10ps",
        "module scan_capture_tb;",
        "",
        f"  localparam CHAINS = {count};",
        f"  localparam LOAD = {longest};",
        f"  localparam CAPTURE = {args.capture_cycles};",
        f"  localparam UNLOAD = {longest + MARGIN};",
        f"  localparam CAPTURE_SCAN_EN = 1'b{int(args.scan_en_in_capture)};",
        "",
        "  reg               clock;",
        "  reg               scan_en;",
        "  reg               test_mode;",
        "  reg  [CHAINS-1:0] scan_in_toggled;",
        "  reg  [CHAINS-1:0] scan_in_quiet;",
        "  wire [CHAINS-1:0] scan_out_toggled;",
        "  wire [CHAINS-1:0] scan_out_quiet;",
        "  integer           length [0:CHAINS-1];",
        "  reg  [31:0]       source [0:CHAINS-1];",
        "  reg  [31:0]       noise [0:CHAINS-1];",
        "  reg  [31:0]       loaded [0:CHAINS-1];      // source at the oldest bit the chain keeps",
        "  reg  [31:0]       reference [0:CHAINS-1];   // unload sequence",
        "  integer           differ [0:CHAINS-1];",
        "  integer           first_differ [0:CHAINS-1];",
        "  integer           wrong [0:CHAINS-1];",
        "  integer           first_wrong [0:CHAINS-1];",
        "  integer           changed [0:CHAINS-1];",
        "  integer           cycle;",
        "  integer           k;",
        "  integer           compared;",
        "  integer           unknown;",
        "  integer           changed_bits;",
        "  integer           changed_chains;",
        "  integer           differ_chains;",
        "  integer           wrong_chains;",
        "  reg               toggled_bit;",
        "  reg               quiet_bit;",
        "",
        *instances,
        *LFSR_STEP,
        "  task drive_source(input integer chain);",
        "    begin",
        "      scan_in_toggled[chain] = source[chain][0];",
        "      scan_in_quiet[chain] = source[chain][0];",
        "      source[chain] = step(source[chain]);",
        "    end",
        "  endtask",
        "",
        "  task pulse;",
        "    begin",
        "      #2.5 clock = 1'b1;",
        "      #2.5 clock = 1'b0;",
        "    end",
        "  endtask",
        "",
        "  initial begin",
    ]
    lines += chain_lengths(chains)
    lines += [
        "    for (k = 0; k < CHAINS; k = k + 1) begin",
        "      source[k] = 32'h1234567 + 32'h9e3779b9 * k;",
        "      noise[k] = 32'h7f4a7c15 + 32'h6a09e667 * k;",
        "      differ[k] = 0;",
        "      first_differ[k] = -1;",
        "      wrong[k] = 0;",
        "      first_wrong[k] = -1;",
        "      changed[k] = 0;",
        "    end",
        "    clock = 1'b0;",
        "    scan_in_toggled = {CHAINS{1'b0}};",
        "    scan_in_quiet = {CHAINS{1'b0}};",
        "",
        "    // LOAD",
        "    scan_en = 1'b1;",
        "    test_mode = 1'b1;",
        "    for (cycle = 0; cycle < LOAD; cycle = cycle + 1) begin",
        "      for (k = 0; k < CHAINS; k = k + 1) begin",
        "        if (cycle == LOAD - length[k])",
        "          loaded[k] = source[k];",
        "        drive_source(k);",
        "      end",
        "      pulse;",
        "    end",
        "",
        "    // CAPTURE",
        "    scan_en = CAPTURE_SCAN_EN;",
        "    test_mode = 1'b0;",
        "    for (cycle = 0; cycle < CAPTURE; cycle = cycle + 1) begin",
        "      for (k = 0; k < CHAINS; k = k + 1) begin",
        "        scan_in_toggled[k] = noise[k][0];",
        "        scan_in_quiet[k] = 1'b0;",
        "        noise[k] = step(noise[k]);",
        "      end",
        "      pulse;",
        "    end",
        "",
        "    // UNLOAD",
        "    // The mode changes a nanosecond ahead of the first sample, so that",
        "    // scan_out is read after it has settled in shift.",
        "    scan_en = 1'b1;",
        "    test_mode = 1'b1;",
        "    #1;",
        "    for (k = 0; k < CHAINS; k = k + 1)",
        "      reference[k] = source[k];",
        "    compared = 0;",
        "    unknown = 0;",
        "    for (cycle = 0; cycle < UNLOAD; cycle = cycle + 1) begin",
        "      for (k = 0; k < CHAINS; k = k + 1) begin",
        "        toggled_bit = scan_out_toggled[k];",
        "        quiet_bit = scan_out_quiet[k];",
        "        if (cycle < length[k]) begin",
        "          compared = compared + 1;",
        "          if (toggled_bit !== quiet_bit) begin",
        "            if (differ[k] == 0)",
        "              first_differ[k] = cycle;",
        "            differ[k] = differ[k] + 1;",
        "          end else if (quiet_bit !== 1'b0 && quiet_bit !== 1'b1) begin",
        "            unknown = unknown + 1;",
        "          end",
        "          if (quiet_bit === !(loaded[k][0] ^ length[k][0]))",
        "            changed[k] = changed[k] + 1;",
        "          loaded[k] = step(loaded[k]);",
        "        end else begin",
        "          if (toggled_bit !== (reference[k][0] ^ length[k][0]) ||",
        "              quiet_bit !== (reference[k][0] ^ length[k][0])) begin",
        "            if (wrong[k] == 0)",
        "              first_wrong[k] = cycle;",
        "            wrong[k] = wrong[k] + 1;",
        "          end",
        "          reference[k] = step(reference[k]);",
        "        end",
        "        drive_source(k);",
        "      end",
        "      pulse;",
        "    end",
        "",
        "    // RESULT",
        "    changed_bits = 0;",
        "    changed_chains = 0;",
        "    differ_chains = 0;",
        "    wrong_chains = 0;",
        "    for (k = 0; k < CHAINS; k = k + 1) begin",
        "      changed_bits = changed_bits + changed[k];",
        "      if (changed[k] != 0)",
        "        changed_chains = changed_chains + 1;",
        "      if (differ[k] != 0)",
        "        differ_chains = differ_chains + 1;",
        "      if (wrong[k] != 0)",
        "        wrong_chains = wrong_chains + 1;",
        "    end",
    ]
    for chain in range(count):
        length, name = chains[chain]
        label = f"chain {chain} ({name}, {length} flops)"
        lines += [
            f"    if (differ[{chain}] != 0)",
            f"      $display(\"FAIL {label}: %0d bits differ between the instances, first at unload shift %0d\",",
            f"               differ[{chain}], first_differ[{chain}]);",
            f"    if (wrong[{chain}] != 0)",
            f"      $display(\"FAIL {label}: %0d of %0d bits after the chain's length are not the unload pattern, first at unload shift %0d\",",
            f"               wrong[{chain}], UNLOAD - {length}, first_wrong[{chain}]);",
        ]
    lines += [
        "    $display(\"capture cycles %0d, scan_en %b in capture, bits compared %0d, unknown in both %0d, changed by capture %0d on %0d chains\",",
        "             CAPTURE, CAPTURE_SCAN_EN, compared, unknown, changed_bits, changed_chains);",
        "    if (differ_chains != 0)",
        "      $display(\"FAIL %0d of %0d chains differ between the instances\", differ_chains, CHAINS);",
        "    if (wrong_chains != 0)",
        "      $display(\"FAIL %0d of %0d chains did not shift out the unload pattern\", wrong_chains, CHAINS);",
        "    if (changed_bits == 0)",
        "      $display(\"FAIL no flop left capture with a known value other than its loaded one, so capture did not clock the functional logic\");",
        "    if (differ_chains == 0 && wrong_chains == 0 && changed_bits != 0)",
        "      $display(\"PASS all %0d chains agree over %0d bits after %0d capture cycles\", CHAINS, compared, CAPTURE);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    write_bench(args.output, lines)


if __name__ == "__main__":
    main()
