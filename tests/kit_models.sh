#!/bin/bash
set -euo pipefail

rtl=$1
out=$2
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
kit_models=$(ls "$stdcell"/asap7sc7p5t_*_RVT_*.v)
mkdir -p "$out"

# The kit ships Verilog only for its RVT cells. The LVT and SLVT cells named
# in the RTL have the same function, so their RVT models are renamed. Timing
# checks are dropped and their delayed copies of the inputs joined to the
# inputs, since Icarus does not drive them.
cells=$(grep -hoE '[A-Za-z0-9]+_ASAP7_75t_(L|SL)\b' "$rtl"/*.sv | sort -u)
: > "$out/kit_cells.v"
for cell in $cells; do
  base=${cell%_*}
  awk -v head="module ${base}_R " 'index($0, head) == 1 {found = 1} found {print} found && /^endmodule/ {exit}' \
    $kit_models > "$out/cell.v"
  [ -s "$out/cell.v" ] || { echo "no model for $cell"; exit 1; }
  sed -e '/specify/,/endspecify/d' -e 's/delayed_//g' -e "s/^module ${base}_R /module ${cell} /" \
    "$out/cell.v" >> "$out/kit_cells.v"
done
awk '/^primitive/ {split($2, name, "[ (]"); keep = !(name[1] in seen); seen[name[1]] = 1}
     /^primitive/, /^endprimitive/ {if (keep) print}' $kit_models > "$out/kit_primitives.v"
