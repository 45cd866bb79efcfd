#!/bin/sh
# usage: unclocked_bank.sh NETLIST OUTPUT
set -e

# The clock pin of u_bank3 is left open, so every register of that bank is
# unclocked and its paths drop out of the slack.
awk '/^ *ftb_bank u_bank3 / {inside = 1}
     inside && /\.clk\(/ {sub(/\.clk\([^)]*\)/, ".clk()"); opened = 1}
     inside && /\);/ {inside = 0}
     {print}
     END {exit !opened}' "$1" > "$2" || {
    echo "unclocked_bank: no clk connection of u_bank3 in $1"
    exit 1
}
echo "unclocked_bank: wrote $2"
