#!/bin/sh
# usage: unreset_tracker.sh OUTPUT
set -e

# The return tracker's next state is left out of its reset, so the count,
# and rd0_valid and rd1_valid, which follow it, can never become known.
sed 's/^\(  assign state_[a-z]* = \)rst ? 9.d0 : /\1/' rtl/ftb_return_tracker.v > "$1"
if cmp -s rtl/ftb_return_tracker.v "$1"; then
    echo "unreset_tracker: the reset of the next state was not found"
    exit 1
fi
echo "unreset_tracker: wrote $1"
