#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh   continuous integration steps of dp_bam
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build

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

step "reference model"      make model-test
step "RTL lint"             make lint
step "sign-off function"    make bench
step "release 1.1 bench"    make eco-bench
step "release 1.3 bench"    make bank-bench
step "1.2 GHz grade bench"  make fast-bench
step "synthesis"            make synth
step "placement"            make place
step "equivalence"          make equiv
step "sign-off early"       make early
step "floorplan and scan"   make check-floorplan
step "credit latency"       make credit-latency
step "four-state reset"     make four-state
step "scan shift"           make scan-shift
step "1.2 GHz grade placement"    make fast-place
step "1.2 GHz grade equivalence"  make fast-equiv FAST_EQUIV_NETLISTS=place
step "1.2 GHz grade early"        make fast-early
step "wide-memory derivative bench"        make wide-bench
step "wide-memory derivative placement"    make wide-place
step "wide-memory derivative equivalence"  make wide-equiv WIDE_EQUIV_NETLISTS=place
step "wide-memory derivative floorplan"     make wide-check-floorplan
step "wide-memory derivative early"        make wide-early
step "compact derivative placement"        make compact-place
step "compact derivative equivalence"      make compact-equiv COMPACT_EQUIV_NETLISTS=place
step "compact derivative floorplan"        make compact-check-floorplan
step "compact derivative early"            make compact-early

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
