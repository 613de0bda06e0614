#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${XPROP_RTL:-$root/rtl}
out=${XPROP_OUT:-$root/build/tb/xprop}

command -v iverilog >/dev/null || { echo "XPROP FAIL: iverilog not found"; exit 1; }
command -v vvp >/dev/null || { echo "XPROP FAIL: vvp not found"; exit 1; }
bash "$root/tests/kit_models.sh" "$rtl" "$out" || { echo "XPROP FAIL: kit models"; exit 1; }

iverilog -g2012 -o "$out/xprop.vvp" -s txc_xprop_tb \
  "$rtl/txc_pkg.sv" $(ls "$rtl"/*.sv | grep -v '/txc_pkg.sv$') "$rtl"/models/*.v \
  "$out/kit_cells.v" "$out/kit_primitives.v" "$root/tests/xprop/txc_xprop_tb.sv" \
  2> "$out/iverilog.log" || { cat "$out/iverilog.log"; echo "XPROP FAIL: build"; exit 1; }

vvp -n "$out/xprop.vvp" "$@" | tee "$out/xprop.log"
grep -q '^XPROP PASS' "$out/xprop.log"
