#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${CDC_OUT:-$root/build/tb/cdc}/fault
rm -rf "$out"
mkdir -p "$out"

cp -r "$root/rtl" "$out/rtl"
cp "$root/tests/cases/cdc/txc_cdc_unsynchronized.sv" "$out/rtl/txc_cdc.sv"

CDC_RTL=$out/rtl CDC_OUT=$out bash "$root/tests/cdc/run.sh" > "$out/run.log" 2>&1
verdict=$(tail -n 1 "$out/run.log")
case $verdict in
  "CDC FAIL: build"|"CDC FAIL: kit models"|"CDC FAIL: no verdict"*|*"not found")
    cat "$out/run.log"
    echo "CDC FAULT FAIL: the check did not run on the unsynchronized variant"
    exit 1 ;;
  "CDC FAIL"*)
    grep -m 4 '^  ' "$out/run.log"
    echo "caught unsynchronized reset: $verdict"
    echo "CDC FAULT PASS"
    exit 0 ;;
esac
cat "$out/run.log"
echo "CDC FAULT FAIL: the check passed on the unsynchronized variant"
exit 1
