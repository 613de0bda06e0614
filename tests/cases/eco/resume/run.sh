#!/bin/bash
# The ECO stage resumes after a stop as if it had not stopped.
#
# The stage's sessions (eco_sessions of flow/flow.mk) run with doubles of
# ORFS and of the corner timing: once without a stop, then, for each of
# several sessions, stopped in that session and started again with the same
# stage hash. The resumed stage must end with the same results folder as
# the one without a stop, and must not run again a session that finished
# before the stop. Started again with another hash, the stage must run from
# its beginning. Usage: run.sh OUT [STEP_COMMAND]; STEP_COMMAND replaces
# flow/scripts/eco_step.sh (make eco-resume-fault gives a bad one).
set -u -o pipefail
out=$(realpath -m "${1:?usage: run.sh OUT [STEP_COMMAND]}")
step=${2:-flow/scripts/eco_step.sh}
cd "$(dirname "$0")/../../../.."
rm -rf "$out"
mkdir -p "$out"
failures=0

stage() {  # NAME HASH [STOP_AT]: one run of the stage in $out/NAME
    FAKE_RESULTS=$out/$1/results FAKE_TRACE=$out/$1/trace FAKE_STOP_AT=${3:-} ECO_STAGE_HASH=$2 \
        make --no-print-directory -f tests/cases/eco/resume/test.mk resume-stage \
        FAKE_RESULTS=$out/$1/results ECO_STEP=$step ECO_CHECKPOINT=$out/$1/checkpoint \
        ECO_CHECKPOINT_RESULTS=$out/$1/results >> "$out/$1.log" 2>&1
}

mkdir -p "$out/reference"
stage reference h1 || { echo "resume-test: the stage without a stop failed"; tail -5 "$out/reference.log"; exit 1; }
sessions=$(wc -l < "$out/reference/trace")
[ "$sessions" -ge 20 ] || { echo "resume-test: the reference ran only $sessions sessions"; exit 1; }

for stop in 5_5_eco_apply 5_5_eco_route_2 5_5_eco_verify_3 5_5_eco_verify_4 5_6_eco_post_repair \
        5_6_eco_post_frames_2 5_6_eco_report_post "corners 5_6_eco_after"; do
    name=stop_${stop// /_}
    mkdir -p "$out/$name"
    if stage "$name" h1 "$stop"; then
        echo "resume-test: $stop: the stopped stage did not fail"; failures=$((failures + 1)); continue
    fi
    cp "$out/$name/trace" "$out/$name/trace_before"
    : > "$out/$name/trace"
    if ! stage "$name" h1; then
        echo "resume-test: $stop: the stage started again failed"; failures=$((failures + 1)); continue
    fi
    if ! diff -r "$out/reference/results" "$out/$name/results" > "$out/$name.diff"; then
        echo "resume-test: $stop: the results differ from those without a stop ($out/$name.diff)"
        failures=$((failures + 1)); continue
    fi
    # The sessions run after the start again are the reference's last ones,
    # from the stopped session's step on, and fewer than all of them.
    again=$(wc -l < "$out/$name/trace")
    if [ "$again" -ge "$sessions" ] || ! tail -n "$again" "$out/reference/trace" | cmp -s - "$out/$name/trace"; then
        echo "resume-test: $stop: the stage started again ran other sessions than the reference's last $again"
        failures=$((failures + 1)); continue
    fi
    echo "resume-test: $stop: resumed with $again of $sessions sessions run again, results as without a stop"
done

# A dry run (make -n) of the stage records nothing, since no line of the
# stage names make itself and make -n only prints them: the run after it
# runs every session.
name=dry_run
mkdir -p "$out/$name"
if FAKE_RESULTS=$out/$name/results FAKE_TRACE=$out/$name/trace_dry ECO_STAGE_HASH=h1 \
        make -n --no-print-directory -f tests/cases/eco/resume/test.mk resume-stage \
        FAKE_RESULTS=$out/$name/results ECO_STEP=$step ECO_CHECKPOINT=$out/$name/checkpoint \
        ECO_CHECKPOINT_RESULTS=$out/$name/results > "$out/$name.dry.log" 2>&1 \
        && stage "$name" h1 && cmp -s "$out/reference/trace" "$out/$name/trace"; then
    echo "resume-test: a dry run before the stage recorded no step"
else
    echo "resume-test: after a dry run the stage did not run every session"; failures=$((failures + 1))
fi

# Another hash: every session runs again.
name=stop_new_hash
mkdir -p "$out/$name"
stage "$name" h1 5_5_eco_verify_3 && { echo "resume-test: new hash: the stopped stage did not fail"; failures=$((failures + 1)); }
: > "$out/$name/trace"
if stage "$name" h2 && cmp -s "$out/reference/trace" "$out/$name/trace" \
        && diff -r -q "$out/reference/results" "$out/$name/results" > /dev/null; then
    echo "resume-test: another hash: the stage ran from its beginning"
else
    echo "resume-test: another hash: the stage did not run from its beginning"; failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
    echo "resume-test: FAIL, $failures cases"
    exit 1
fi
echo "resume-test: PASS"
