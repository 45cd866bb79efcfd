#!/usr/bin/env bash
# usage: scan_shift_sim.sh [--capture [--capture-cycles N] [--scan-en-in-capture]] WORK NETLIST CHAINS [BLOCK_NETLIST BLOCK_CHAINS]
set -euo pipefail

usage="usage: $0 [--capture [--capture-cycles N] [--scan-en-in-capture]] WORK NETLIST CHAINS [BLOCK_NETLIST BLOCK_CHAINS]"
bench=scan_shift
bench_options=()
while [ $# -gt 0 ]; do
    case $1 in
        --capture) bench=scan_capture ;;
        --capture-cycles) bench_options+=("$1" "${2:?$usage}"); shift ;;
        --scan-en-in-capture) bench_options+=("$1") ;;
        -*) echo "$usage" >&2; exit 2 ;;
        *) break ;;
    esac
    shift
done
if [ ${#bench_options[@]} -gt 0 ] && [ $bench != scan_capture ]; then
    echo "$usage" >&2
    exit 2
fi
if [ $# -ne 3 ] && [ $# -ne 5 ]; then
    echo "$usage" >&2
    exit 2
fi
work=$1
netlist=$2
chains=$3
block_netlist=${4:-}
block_chains=${5:-}
root=$(cd "$(dirname "$0")/.." && pwd)
models=$FLOW_HOME/platforms/asap7/verilog/stdcell

for file in "$netlist" "$chains" $block_netlist $block_chains; do
    if [ ! -s "$file" ]; then
        echo "scan_shift_sim: $file is missing or empty" >&2
        exit 1
    fi
done
mkdir -p "$work"

# NETLISTS
# The kit's models exist in RVT only. The LVT and SLVT cells of repair have
# the same function, so they are simulated as their RVT twins.
to_rvt='s/\b\([A-Za-z0-9]*_ASAP7_75t\)_\(L\|SL\)\b/\1_R/g'
sed "$to_rvt" "$netlist" > "$work/netlist.v"
sources=("$work/netlist.v")
if [ -n "$block_netlist" ]; then
    sed "$to_rvt" "$block_netlist" > "$work/block.v"
    sources+=("$work/block.v")
fi

# CELL MODELS
# Every sequential output gets 10 ps of delay. With none, a flop whose clock
# arrives through a gate or a tree buffer can see its edge after the flop
# before it in the chain has changed, and take the new value.
sed 's/^\(\s*\)buf (\(QN\|Q\), /\1buf #0.01 (\2, /' "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$work/seq_cells.v"
if ! grep -q 'buf #0.01 (QN' "$work/seq_cells.v"; then
    echo "scan_shift_sim: no flop output found to delay in the kit's sequential models" >&2
    exit 1
fi
cells=("$work/seq_cells.v")
for group in AO INVBUF OA SIMPLE; do
    cells+=("$(ls "$models"/asap7sc7p5t_${group}_RVT_TT_*.v)")
done
cells+=("$models/empty.v" "$root/sim/fakeram_256x128.v")

# TESTBENCH
block_option=()
if [ -n "$block_netlist" ]; then
    block_option=(--block "$block_netlist" "$block_chains")
fi
python3 "$root/scripts/${bench}_tb.py" "$netlist" "$chains" "${block_option[@]}" "${bench_options[@]}" \
    --output "$work/${bench}_tb.v"

# SIMULATION
iverilog -g2005 -o "$work/$bench.vvp" -s ${bench}_tb \
    "$work/${bench}_tb.v" "${sources[@]}" "${cells[@]}" 2> "$work/compile.log" || {
    tail -n 20 "$work/compile.log" >&2
    echo "scan_shift_sim: compilation failed" >&2
    exit 1
}
vvp -n "$work/$bench.vvp" > "$work/simulation.log" 2>&1 || {
    tail -n 20 "$work/simulation.log" >&2
    echo "scan_shift_sim: simulation failed" >&2
    exit 1
}

grep -E '^(PASS|FAIL|capture cycles)' "$work/simulation.log" || true
if grep -q '^FAIL' "$work/simulation.log" || ! grep -q '^PASS' "$work/simulation.log"; then
    if [ $bench = scan_shift ]; then
        echo "scan_shift_sim: $netlist does not shift through every chain" >&2
    else
        echo "scan_shift_sim: $netlist fails the scan capture check" >&2
    fi
    exit 1
fi
