#!/bin/sh
# usage: unreset_tracker.sh OUTPUT
set -e

# The return tracker's count is left out of its reset, so rd0_valid and
# rd1_valid, which follow the count, can never become known.
sed '/if (rst) begin/,/end else begin/{/count <= 4.d0;/d}' rtl/ftb_return_tracker.v > "$1"
if cmp -s rtl/ftb_return_tracker.v "$1"; then
    echo "unreset_tracker: the reset of the count was not found"
    exit 1
fi
echo "unreset_tracker: wrote $1"
