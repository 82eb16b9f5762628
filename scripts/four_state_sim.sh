#!/bin/sh
# Four-state simulation of upt after reset: no control output may be X or Z
# usage: scripts/four_state_sim.sh [REPLACEMENT.v ...]
# A replacement file is compiled instead of the RTL file of the same name.
# CASE (default reset_mid), CYCLES (default 2000) and OUT may be set.

set -e
cd "$(dirname "$0")/.."
flow_home=${FLOW_HOME:-/opt/orfs/flow}
case_name=${CASE:-reset_mid}
cycles=${CYCLES:-2000}
out=${OUT:-build/checks/four_state/rtl}

for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "FAIL four_state: replacement $file is missing"
        exit 1
    fi
done
for file in "$flow_home/platforms/asap7/verilog/fakeram_256x128.v" \
    "$flow_home/platforms/asap7/verilog/fakeram_256x64.v" "tests/cases/$case_name/input.hex"; do
    if [ ! -f "$file" ]; then
        echo "FAIL four_state: $file is missing"
        exit 1
    fi
done
command -v iverilog > /dev/null || { echo "FAIL four_state: iverilog not found"; exit 1; }

# sources
# The kit's SRAM models are compiled from a copy, without the specify block
# that Icarus cannot parse. The copy also writes the word as given, because the
# kit's model ORs it into the old contents, and an unwritten word is X, so every
# zero bit written would read back as X.
mkdir -p "$out"
: > "$out/files.txt"
for ram in fakeram_256x128 fakeram_256x64; do
    sed -e '/^ *specify/,/endspecify/d' -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' \
        "$flow_home/platforms/asap7/verilog/$ram.v" > "$out/$ram.v"
    grep -q 'mem\[addr_in\] <= wd_in;' "$out/$ram.v" || {
        echo "FAIL four_state: write statement of $ram.v not found"
        exit 1
    }
    echo "$out/$ram.v" >> "$out/files.txt"
done
for file in rtl/*.v; do
    source=$file
    for replacement in "$@"; do
        if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
            source=$replacement
            echo "four_state: $file replaced by $replacement"
        fi
    done
    echo "$source" >> "$out/files.txt"
done

# build and run
start=$(date +%s)
iverilog -g2012 -s four_state_tb -o "$out/four_state.vvp" -c "$out/files.txt" \
    tb/scan/upt_scan_cells.v tb/four_state_tb.v > "$out/iverilog.log" 2>&1 || {
    tail -20 "$out/iverilog.log"
    echo "FAIL four_state: iverilog failed"
    exit 1
}
set +e
vvp -n "$out/four_state.vvp" "+case=tests/cases/$case_name" "+cycles=$cycles" > "$out/four_state.log" 2>&1
status=$?
set -e
grep -v "^ *Time:" "$out/four_state.log" | head -40
echo "four_state: $(($(date +%s) - start)) s, log in $out/four_state.log"

# An assertion in the RTL that fires on an unknown value fails the run as well.
errors=$(grep -c "^ERROR:" "$out/four_state.log" || true)
if [ "$errors" -gt 0 ]; then
    grep -m 5 -A 1 "^ERROR:" "$out/four_state.log"
    echo "FAIL four_state: $errors assertion errors"
    exit 1
fi
if [ $status -ne 0 ] || ! grep -q "^FOUR_STATE PASS" "$out/four_state.log"; then
    exit 1
fi
