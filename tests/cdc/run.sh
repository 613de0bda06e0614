#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${CDC_RTL:-$root/rtl}
out=${CDC_OUT:-$root/build/tb/cdc}

command -v iverilog >/dev/null || { echo "CDC FAIL: iverilog not found"; exit 1; }
command -v vvp >/dev/null || { echo "CDC FAIL: vvp not found"; exit 1; }
mkdir -p "$out"
rm -f "$out/cdc.vvp" "$out/cdc.log"
bash "$root/tests/kit_models.sh" "$rtl" "$out" || { echo "CDC FAIL: kit models"; exit 1; }

iverilog -g2012 -o "$out/cdc.vvp" -s txc_cdc_tb \
  "$rtl/txc_pkg.sv" $(ls "$rtl"/*.sv | grep -v '/txc_pkg.sv$') "$rtl"/models/*.v \
  "$out/kit_cells.v" "$out/kit_primitives.v" "$root/tests/cdc/txc_cdc_tb.sv" \
  2> "$out/iverilog.log" || { cat "$out/iverilog.log"; echo "CDC FAIL: build"; exit 1; }

timeout 300 vvp -n "$out/cdc.vvp" "$@" > "$out/cdc.log" 2>&1
status=$?
cat "$out/cdc.log"
verdict=$(tail -n 1 "$out/cdc.log")
case $verdict in
  "CDC PASS") exit 0 ;;
  "CDC FAIL"*) exit 1 ;;
esac
echo "CDC FAIL: no verdict from the simulation (exit status $status)"
exit 1
