#!/bin/bash
# A bad step command for the resumption test: it skips the steps that the
# checkpoint lists, as eco_step.sh does, but gives 0 for each of them instead
# of its recorded outcome. A stage resumed with it must end otherwise than
# one that ran without a stop, and the test must fail.
set -u
if [ -n "${ECO_CHECKPOINT:-}" ]; then
    last=$(ls "$ECO_CHECKPOINT" 2>/dev/null | grep -E '^[0-9]+$' | sort -n | tail -1)
    if [ -n "$last" ] && awk -v name="$1" '$1 == name {found = 1} END {exit !found}' "$ECO_CHECKPOINT/$last/steps"; then
        exit 0
    fi
fi
exec "$(dirname "$0")/../../../../flow/scripts/eco_step.sh" "$@"
