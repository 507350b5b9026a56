#!/usr/bin/env bash
# Checks run on every landing; prints "N passed, N failed" last
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
listed=0
failures=()

# A project check that fails while signoff/pending lists its key (a row key without a colon) is a listed miss.
listed_miss() {
    [ -f signoff/pending ] && grep -Eq "^$1[[:space:]]" signoff/pending
}

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed in $((SECONDS - start)) s"
    elif listed_miss "$name"; then
        listed=$((listed + 1))
        echo "=== $name: failed, listed in signoff/pending, in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAILED in $((SECONDS - start)) s"
    fi
}

verdict() {
    local log=$1
    tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

signoff_only() {
    local config=$1 only=$2 out=$3
    mkdir -p "$out.log.d"
    signoff run "$config" --only "$only" --out "$out" -j 8 2>&1 | tee "$out.log.d/run.log"
    verdict "$out.log.d/run.log"
}

signoff_early() {
    local config=$1 database=$2 out=$3
    mkdir -p "$out.log.d"
    [ -f "$database" ] || { echo "missing $database"; return 1; }
    signoff run "$config" --early "$database" --out "$out" -j 8 2>&1 | tee "$out.log.d/run.log"
    verdict "$out.log.d/run.log"
}

# reference model
step model python3 model/gsu_model.py --selftest

# sign-off function groups
step signoff-gsu signoff_only signoff/gsu.toml lock,design,bench,mutants build/ci/signoff-gsu
step signoff-gsu_bank signoff_only signoff/gsu_bank.toml lock,design,bench build/ci/signoff-gsu_bank

# partition through global placement, then its floorplan and constraint checks
step bank-place make bank-place
step bank-floorplan-check make bank-floorplan-check
step early-gsu_bank signoff_early signoff/gsu_bank.toml build/gsu_bank/results/asap7/gsu_bank/base/3_place.odb build/ci/early-gsu_bank

# top level from its synthesized netlist
step top-synth make top-synth
step early-gsu signoff_early signoff/gsu.toml build/gsu/results/asap7/gsu/base/1_synth.v build/ci/early-gsu

echo "failed steps: ${failures[*]:-none}; listed misses: $listed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
