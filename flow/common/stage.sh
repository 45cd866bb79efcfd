#!/bin/sh
# usage: stage.sh STAMP OUTPUT INPUT... -- COMMAND...
set -e
stamp=$1
output=$2
shift 2

inputs=""
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
  if [ ! -f "$1" ]; then
    echo "stage.sh: input $1 is missing" >&2
    exit 1
  fi
  inputs="$inputs $1"
  shift
done
if [ "$#" -eq 0 ]; then
  echo "stage.sh: no command after --" >&2
  exit 1
fi
shift

# The stamp holds a hash of the inputs' contents and the command, so a
# fresh checkout of unchanged files reuses the outputs, and the stamp of an
# earlier stage, given as an input, carries its own inputs along.
hash=$(for file in $inputs; do printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"; done; printf '%s\n' "$*")
hash=$(printf '%s' "$hash" | sha256sum | cut -d' ' -f1)

if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$output is up to date"
  exit 0
fi

rm -f "$stamp"
"$@"
if [ ! -f "$output" ]; then
  echo "stage.sh: $* wrote no $output" >&2
  exit 1
fi
echo "$hash" > "$stamp"
