#!/bin/sh
# usage: slow_top_buffers.sh NETLIST OUTPUT
set -e

# Every buffer of the top becomes a hold buffer with the same pins, which
# slows each stage of the long port and bank paths.
sed -E 's/^( +)BUF[A-Za-z0-9]+_ASAP7_75t_(R|L|SL) /\1HB4xp67_ASAP7_75t_R /' "$1" > "$2"
count=$(grep -c '^ *HB4xp67_ASAP7_75t_R ' "$2" || true)
if [ "$count" -eq 0 ]; then
    echo "slow_top_buffers: no buffer found in $1"
    exit 1
fi
echo "slow_top_buffers: $count buffers replaced in $2"
