#!/bin/bash
set -uo pipefail

views=$1
results=$2
liberty_slow=$3
liberty_fast=$4
threads=${VIEWS_THREADS:-4}
faults=$views/work/faults
checks=$(cd "$(dirname "$0")/../../../scripts/views" && pwd)
rm -rf "$faults"
mkdir -p "$faults"
missed=0

expect_failure() {
  local name=$1
  shift
  if "$@" > "$faults/$name.log" 2>&1; then
    echo "MISSED $name: the check passed"
    missed=$((missed + 1))
  elif grep -q 'FAIL' "$faults/$name.log"; then
    echo "caught $name: $(grep -m1 'FAIL' "$faults/$name.log")"
  else
    echo "MISSED $name: the check stopped without a verdict"
    missed=$((missed + 1))
  fi
}

check_abstract() {
  openroad -python -exit -threads 1 "$checks/check_abstract.py" --odb "$results/6_final.odb" --lef "$1"
}

check_model() {
  python3 "$checks/check_model.py" --model "$1" --corner "$2" --liberty "$3" --odb "$results/6_final.odb" \
    --spef "$views/gaillac_txc_$2.spef" --sdc "$views/work/model.sdc" --out "$faults/check_$4" --threads "$threads"
}

# ABSTRACT
sed 's/^  SIZE \([0-9.]*\) BY/  SIZE 199.998 BY/' "$views/gaillac_txc.lef" > "$faults/narrow.lef"
expect_failure abstract_size check_abstract "$faults/narrow.lef"

awk '/^  PIN irq$/ {skip = 1} !skip {print} /^  END irq$/ {skip = 0}' "$views/gaillac_txc.lef" > "$faults/no_irq.lef"
expect_failure abstract_missing_pin check_abstract "$faults/no_irq.lef"

awk '/^  PIN ras_valid$/ {pin = 1} pin && /LAYER M4/ {sub(/M4/, "M6")} {print} /^  END ras_valid$/ {pin = 0}' \
  "$views/gaillac_txc.lef" > "$faults/ras_valid_m6.lef"
expect_failure abstract_pin_layer check_abstract "$faults/ras_valid_m6.lef"

# A wire drawn on M3 in the strip north of the abstract's obstructions, where
# the top could route.
${PYTHON_EXE:-python3} - "$views/gaillac_txc.gds" "$faults/north_wire.gds" <<'PY'
import sys
import klayout.db as kdb
layout = kdb.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
height = top.dbbox().top
top.shapes(layout.layer(30, 0)).insert(kdb.DBox(50.0, height - 0.1, 60.0, height - 0.05))
layout.write(sys.argv[2])
PY
expect_failure edge_strip_wire "${PYTHON_EXE:-python3}" "$checks/edge_strip.py" --lef "$views/gaillac_txc.lef" --gds "$faults/north_wire.gds"

# TIMING MODELS
# The slow model handed over as the fast one, which is what the fast view
# shows when both corners are loaded in one session.
expect_failure model_slow_as_fast check_model "$views/gaillac_txc_slow.lib" fast "$liberty_fast" slow_as_fast

# A slow model written with the SDC's driving cell still in place.
VIEWS_CORNER=slow VIEWS_LIBERTY="$liberty_slow" VIEWS_ODB="$results/6_final.odb" \
  VIEWS_SPEF="$views/gaillac_txc_slow.spef" VIEWS_SDC=constraints/gaillac_txc.sdc \
  VIEWS_LIB="$faults/driven_slow.lib" \
  openroad -no_init -exit -threads "$threads" "$checks/write_model.tcl" > "$faults/driven_slow_write.log" 2>&1 ||
  { echo "MISSED model_driving_cell: the model was not written"; missed=$((missed + 1)); }
if [ -f "$faults/driven_slow.lib" ]; then
  expect_failure model_driving_cell check_model "$faults/driven_slow.lib" slow "$liberty_slow" driven
fi

if [ $missed -gt 0 ]; then
  echo "VIEWS FAULTS FAIL: $missed bad views passed"
  exit 1
fi
echo "VIEWS FAULTS PASS: every bad view failed its check"
