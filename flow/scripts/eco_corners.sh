#!/usr/bin/env bash
# Usage: eco_corners.sh DATABASE SPEF OUT_PREFIX
set -euo pipefail
database=$1
spef=$2
prefix=$3
repository=$(cd "$(dirname "$0")/../.." && pwd)

# One session for each corner and mode, side by side.
pids=()
for mode in func shift; do
  sdc=$repository/constraints/gaillac_txc.sdc
  if [ $mode = shift ]; then
    sdc=$repository/constraints/gaillac_txc_shift.sdc
  fi
  for corner in slow typical fast; do
    ECO_CORNER=$corner ECO_MODE=$mode ECO_ODB=$database ECO_SPEF=$spef ECO_SDC=$sdc ECO_TIMING_DIR=${prefix}_${mode}_${corner} \
      PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7} \
      openroad -no_init -exit -threads 1 "$repository/flow/scripts/eco_corner.tcl" \
      > "${prefix}_${mode}_${corner}.log" 2>&1 &
    pids+=($!)
  done
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done

# TABLE
table=${prefix}_corners.tsv
printf 'mode\tcorner\tsetup_ps\thold_ps\ttap_hold_ps\thold_endpoints_under_6ps\n' > "$table"
for mode in func shift; do
  for corner in slow typical fast; do
    log=${prefix}_${mode}_${corner}.log
    if ! grep -q '^FIGURE done 1' "$log"; then
      echo "eco_corners: the $mode $corner session stopped early, see $log" >&2
      status=1
      continue
    fi
    value() { awk -v name="$1" '$1 == "FIGURE" && $2 == name {print $3}' "$log"; }
    printf '%s\t%s\t%s\t%s\t%s\t%s\n' $mode $corner "$(value setup_ps)" "$(value hold_ps)" \
      "$(value tap_hold_ps)" "$(value hold_under_6ps)" >> "$table"
  done
done
cat "$table"
exit $status
