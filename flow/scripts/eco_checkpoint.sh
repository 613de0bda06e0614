#!/bin/bash
# The start of an ECO stage that can be resumed:
# eco_checkpoint.sh CHECKPOINT RESULTS
#
# Exits 0 after restoring RESULTS from the last checkpoint that eco_step.sh
# wrote, when CHECKPOINT was made for the same stage inputs (the hash in
# ECO_STAGE_HASH). Otherwise it empties CHECKPOINT, notes the hash there and
# exits 1, and the stage starts from its beginning. An empty CHECKPOINT (no
# hash given) always starts afresh.
set -u -o pipefail
checkpoint=$1
results=$2
[ -n "$checkpoint" ] || exit 1
if [ -n "${ECO_STAGE_HASH:-}" ] && [ "$(cat "$checkpoint/hash" 2>/dev/null)" = "$ECO_STAGE_HASH" ]; then
    last=$(ls "$checkpoint" | grep -E '^[0-9]+$' | sort -n | tail -1)
    if [ -n "$last" ] && rm -rf "$results" && cp -a "$checkpoint/$last/results" "$results"; then
        echo "ECO stage resumed from checkpoint $last, after the steps: $(awk '{printf "%s%s", sep, $1; sep=" "}' "$checkpoint/$last/steps")"
        exit 0
    fi
fi
rm -rf "$checkpoint" && mkdir -p "$checkpoint" && echo "${ECO_STAGE_HASH:-}" > "$checkpoint/hash" || exit 2
echo "ECO stage starts from its beginning"
exit 1
