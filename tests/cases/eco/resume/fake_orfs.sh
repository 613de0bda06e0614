#!/bin/bash
# A double of the flow's ORFS command for the resumption test: it notes each
# session in the trace (FAKE_TRACE) and in the results folder's history
# (FAKE_RESULTS), and asks for other route attempts as a slow ECO stage
# does. FAKE_STOP_AT names a session that is stopped part way, after it has
# written to the results folder.
set -u
stem= script=
for arg in "$@"; do
    case $arg in
        RUN_LOG_NAME_STEM=*) stem=${arg#*=} ;;
        RUN_SCRIPT=*) script=$(basename "${arg#*=}" .tcl) ;;
    esac
done
[ -n "$stem" ] && [ -n "$script" ] || { echo "fake_orfs: no session named"; exit 1; }
results=$FAKE_RESULTS
echo "$stem" >> "$FAKE_TRACE"
echo "$stem" >> "$results/history"
if [ "$stem" = "${FAKE_STOP_AT:-}" ]; then
    echo "partial" > "$results/5_route.odb"
    exit 143
fi
case $stem in
    5_5_eco_route_1|5_5_eco_route_2|5_5_eco_verify_3|5_6_eco_post_route_1)
        touch "$results/5_5_eco_retry"
        echo "$stem asks for another attempt" >> "$results/5_route.odb"
        exit 2 ;;
    5_6_eco_post_swaps)
        rm -f "$results/5_5_eco_post_changed" "$results/5_5_eco_post_swapped" ;;
    5_6_eco_post_repair)
        touch "$results/5_5_eco_post_changed" ;;
esac
echo "$stem" >> "$results/5_route.odb"
