#!/bin/bash
# A double of eco_corners.sh for the resumption test: DATABASE SPEF PREFIX.
set -u
echo "corners $(basename "$3")" >> "$FAKE_TRACE"
echo "corners $(basename "$3")" >> "$FAKE_RESULTS/history"
[ "corners $(basename "$3")" != "${FAKE_STOP_AT:-}" ] || exit 143
touch "$3.tsv"
