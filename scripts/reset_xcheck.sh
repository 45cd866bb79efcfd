#!/usr/bin/env bash
# usage: reset_xcheck.sh [DESIGN_FILE...]   (RTL from design.json when none is given)
set -u
cd "$(dirname "$0")/.."

tag=${XCHECK_TAG:-rtl}
out=build/checks/xcheck
mkdir -p "$out/cells"
log=$out/$tag.log
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

fail() {
    echo "reset_xcheck ($tag): FAIL, $*"
    exit 1
}

# DESIGN FILES
if [ "$#" -gt 0 ]; then
    design=("$@")
else
    listed=$(jq -r '.files[]' design.json) || fail "design.json could not be read"
    mapfile -t design <<< "$listed"
fi
[ "${#design[@]}" -gt 0 ] || fail "no design files"
for file in "${design[@]}" sim/fakeram_256x128.v scripts/xcheck_tb.v; do
    [ -f "$file" ] || fail "$file is missing"
done

# CELL MODELS
# The kit models only its RVT cells. A netlist repaired with LVT and SLVT
# cells gets copies of them under the other flavours' names, since a cell's
# function does not depend on its threshold voltage. All go into one library
# file with each primitive defined once, because Icarus finds the primitives
# of only the first library file that defines any.
models=$out/cells/asap7_cells.v
kit_models=("$cells"/asap7sc7p5t_*.v)
[ "${#kit_models[@]}" -eq 5 ] && [ -f "$cells/empty.v" ] || fail "expected five cell model files and empty.v in $cells"
{
    awk '/^primitive/ {name = $2; sub(/\(.*/, "", name); repeated = (name in seen); seen[name] = 1; inside = 1}
         inside && !repeated {print}
         /^endprimitive/ {inside = 0}' "${kit_models[@]}"
    for flavor in R L SL; do
        awk '/^primitive/ {inside = 1} !inside {print} /^endprimitive/ {inside = 0}' "${kit_models[@]}" "$cells/empty.v" |
            sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g"
    done
} > "$models" || fail "the cell models could not be written"

# COMPILE
# The kit's sequential models hold specify paths that Icarus does not
# support. Specify blocks are not simulated here, so those notices are
# expected and listed apart from any other message.
iverilog -g2012 -o "$out/$tag.vvp" -s xcheck_tb -l "$models" \
    sim/fakeram_256x128.v "${design[@]}" scripts/xcheck_tb.v > "$out/$tag.compile.log" 2>&1
status=$?
expected=$(grep -c "sorry: ifnone with an edge-sensitive path is not supported" "$out/$tag.compile.log")
grep -v "sorry: ifnone with an edge-sensitive path is not supported" "$out/$tag.compile.log" | head -n 20
[ "$status" -eq 0 ] || fail "iverilog stopped with status $status, see $out/$tag.compile.log"
echo "reset_xcheck ($tag): ${#design[@]} design files compiled, $expected specify notices from the cell models"

# SIMULATE
timeout 600 vvp -n "$out/$tag.vvp" ${XCHECK_PLUSARGS:-} > "$log" 2>&1
status=$?
grep "^xcheck:" "$log"
[ "$status" -eq 0 ] || fail "vvp ended with status $status, see $log"
result=$(grep -E "^xcheck: (PASS|FAIL)" "$log" | tail -n 1)
case $result in
    "xcheck: PASS"*) echo "reset_xcheck ($tag): PASS" ;;
    "xcheck: FAIL"*) fail "${result#xcheck: FAIL, }" ;;
    *) fail "the simulation printed no result, see $log" ;;
esac
