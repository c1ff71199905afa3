#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh   continuous integration steps of dp_bam
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

passed=0
failed=0
step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# Independent steps side by side, each with its own log and folders; the
# logs are printed in order once all have ended. Arguments: name, command,
# name, command, ...
together() {
    local names=() logs=() pids=() index=0
    local start=$SECONDS
    while [ $# -ge 2 ]; do
        local log="build/ci/step_${index}.log"
        names+=("$1")
        logs+=("$log")
        bash -c "$2" > "$log" 2>&1 &
        pids+=($!)
        index=$((index + 1))
        shift 2
    done
    for index in "${!pids[@]}"; do
        echo "=== ${names[$index]}"
        if wait "${pids[$index]}"; then
            cat "${logs[$index]}"
            passed=$((passed + 1))
            echo "=== ${names[$index]}: pass ($((SECONDS - start)) s, side by side)"
        else
            cat "${logs[$index]}"
            failed=$((failed + 1))
            echo "=== ${names[$index]}: FAIL ($((SECONDS - start)) s, side by side)"
        fi
    done
}

step "reference model"      make model-test
step "RTL lint"             make lint
step "bench at DEPTH 8"     make sim SIM_DEPTH=8 SIM_DIR=build/sim8
together "sign-off function"              "make bench" \
         "1.2 GHz grade bench"            "make fast-bench" \
         "wide-memory derivative bench"   "make wide-bench"
step "synthesis"            make synth
step "placement"            make place
step "equivalence"          make equiv
step "floorplan and scan"   make check-floorplan
step "credit latency"       make credit-latency
step "four-state reset"     make four-state
step "scan shift"           make scan-shift
step "1.2 GHz grade placement"    make fast-place
step "1.2 GHz grade equivalence"  make fast-equiv FAST_EQUIV_NETLISTS=place
step "wide-memory derivative placement"    make wide-place
step "wide-memory derivative equivalence"  make wide-equiv WIDE_EQUIV_NETLISTS=place
step "wide-memory derivative floorplan"    make wide-check-floorplan
step "compact derivative placement"        make compact-place
step "compact derivative equivalence"      make compact-equiv COMPACT_EQUIV_NETLISTS=place
step "compact derivative floorplan"        make compact-check-floorplan

# The early sign-off runs, four cores each
together "sign-off early"                   "make early EARLY_JOBS=4" \
         "1.2 GHz grade early"              "make fast-early EARLY_JOBS=4" \
         "wide-memory derivative early"     "make wide-early EARLY_JOBS=4" \
         "compact derivative early"         "make compact-early EARLY_JOBS=4"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
