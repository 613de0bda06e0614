#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${XPROP_RTL:-$root/rtl}
out=${XPROP_OUT:-$root/build/tb/xprop}
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

command -v iverilog >/dev/null || { echo "XPROP FAIL: iverilog not found"; exit 1; }
command -v vvp >/dev/null || { echo "XPROP FAIL: vvp not found"; exit 1; }
kit_models=$(ls "$stdcell"/asap7sc7p5t_*_RVT_*.v)
mkdir -p "$out"

# The kit ships Verilog only for its RVT cells. The LVT cells named in the RTL
# have the same function, so their RVT models are renamed. Timing checks are
# dropped and their delayed copies of the inputs joined to the inputs, since
# Icarus does not drive them.
cells=$(grep -ho '[A-Za-z0-9]*_ASAP7_75t_L' "$rtl"/*.sv | sort -u)
: > "$out/kit_cells.v"
for cell in $cells; do
  base=${cell%_L}
  awk -v head="module ${base}_R " 'index($0, head) == 1 {found = 1} found {print} found && /^endmodule/ {exit}' \
    $kit_models > "$out/cell.v"
  [ -s "$out/cell.v" ] || { echo "XPROP FAIL: no model for $cell"; exit 1; }
  sed -e '/specify/,/endspecify/d' -e 's/delayed_//g' -e "s/^module ${base}_R /module ${cell} /" \
    "$out/cell.v" >> "$out/kit_cells.v"
done
awk '/^primitive/ {split($2, name, "[ (]"); keep = !(name[1] in seen); seen[name[1]] = 1}
     /^primitive/, /^endprimitive/ {if (keep) print}' $kit_models > "$out/kit_primitives.v"

iverilog -g2012 -o "$out/xprop.vvp" -s txc_xprop_tb \
  "$rtl/txc_pkg.sv" $(ls "$rtl"/*.sv | grep -v '/txc_pkg.sv$') "$rtl"/models/*.v \
  "$out/kit_cells.v" "$out/kit_primitives.v" "$root/tests/xprop/txc_xprop_tb.sv" \
  2> "$out/iverilog.log" || { cat "$out/iverilog.log"; echo "XPROP FAIL: build"; exit 1; }

vvp -n "$out/xprop.vvp" "$@" | tee "$out/xprop.log"
grep -q '^XPROP PASS' "$out/xprop.log"
