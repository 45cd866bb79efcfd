#!/bin/sh
# usage: renamed_port_sdc.sh SDC OUTPUT
set -e

# The constraints of rd0_ready name rd2_ready instead, a port that the bank
# lacks, as after a port was renamed in the RTL but not in the views.
sed 's/{rd0_ready}/{rd2_ready}/g' "$1" > "$2"
if cmp -s "$1" "$2"; then
    echo "renamed_port_sdc: no constraint of rd0_ready in $1"
    exit 1
fi
echo "renamed_port_sdc: wrote $2"
