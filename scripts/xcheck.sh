#!/usr/bin/env bash
# Icarus four-state run of sic_top after reset; exit 1 on any unknown control output.
# Usage: scripts/xcheck.sh [WORK_DIR] [RTL_DIR]
set -euo pipefail

work=${1:-build/xcheck}
rtl=${2:-rtl}
mkdir -p "$work"

# The kit's SRAM model ORs a write into the old word; the run-time copy stores it.
# Its specify block is left out, because Icarus rejects its timing checks.
sed -e 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' -e '/^ *specify/,/^ *endspecify/d' \
  "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v" > "$work/fakeram_256x128.v"
grep -q 'mem\[addr_in\] <= (wd_in);' "$work/fakeram_256x128.v"

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
sources=()
for file in $files; do
  sources+=("$rtl/$(basename "$file")")
done

iverilog -g2012 -gno-assertions -o "$work/xcheck" -s sic_xcheck_tb "$work/fakeram_256x128.v" "${sources[@]}" tb/sic_xcheck_tb.sv
vvp -n "$work/xcheck" | tee "$work/xcheck.log"
grep -q '^XCHECK PASS' "$work/xcheck.log"
