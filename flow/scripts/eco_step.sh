#!/bin/bash
# One step of an ECO stage that can be resumed:
# eco_step.sh NAME 'COMMAND' [retry]
#
# COMMAND is one shell command line, run by bash. Without ECO_CHECKPOINT in
# the environment it just runs. With it,
# ECO_CHECKPOINT is a folder that holds, after each finished step, a copy of
# the results folder (ECO_CHECKPOINT_RESULTS) and the list of finished steps
# with their outcomes. A step that a checkpoint lists is not run again: it
# gives its recorded outcome. eco_checkpoint.sh restores the results folder
# from the last checkpoint when the stage starts again with the same inputs,
# so a step stopped part way runs again from the state that it started from.
#
# Outcomes: 0, the step passed; 3, a route attempt (a step given the word
# retry) failed and asked for another attempt: the file 5_5_eco_retry
# is in the results folder. Any other failure is not recorded, and is given
# as the command's own exit status.
set -u -o pipefail
[ $# -eq 2 ] || { [ $# -eq 3 ] && [ "$3" = retry ]; } || { echo "usage: eco_step.sh NAME 'COMMAND' [retry]"; exit 1; }
name=$1
command=$2
retry=${3:-}
[ -n "${ECO_CHECKPOINT:-}" ] || exec bash -c "$command"
results=${ECO_CHECKPOINT_RESULTS:?eco_step.sh: ECO_CHECKPOINT_RESULTS is not set}

last=$(ls "$ECO_CHECKPOINT" 2>/dev/null | grep -E '^[0-9]+$' | sort -n | tail -1)
if [ -n "$last" ]; then
    recorded=$(awk -v name="$name" '$1 == name {print $2; exit}' "$ECO_CHECKPOINT/$last/steps") || exit 1
    if [ -n "$recorded" ]; then
        echo "eco step $name: finished before the restart (outcome $recorded), not run again"
        exit "$recorded"
    fi
fi

bash -c "$command"
status=$?
if [ $status -ne 0 ]; then
    [ -n "$retry" ] && [ -f "$results/5_5_eco_retry" ] || exit $status
    status=3
fi

# The new checkpoint is written under a temporary name and renamed, so that
# a stop at any point leaves a complete one; the one before it then goes.
next=$(( ${last:-0} + 1 ))
rm -rf "$ECO_CHECKPOINT/new"
mkdir -p "$ECO_CHECKPOINT/new"
cp -a "$results" "$ECO_CHECKPOINT/new/results" || exit 1
{ [ -z "$last" ] || cat "$ECO_CHECKPOINT/$last/steps"; echo "$name $status"; } > "$ECO_CHECKPOINT/new/steps" || exit 1
mv "$ECO_CHECKPOINT/new" "$ECO_CHECKPOINT/$next" || exit 1
[ -z "$last" ] || rm -rf "$ECO_CHECKPOINT/$last"
echo "eco step $name: outcome $status, checkpoint $next written"
exit $status
