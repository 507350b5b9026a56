#!/usr/bin/env bash
# Checks run on every landing; prints "N passed, N failed" last
set -uo pipefail
cd "$(dirname "$0")/.."

source scripts/steps.sh

# reference model
step model python3 model/gsu_model.py --selftest

# FAULT after a one-cycle AHB reset, with and without a late fall into the core's copy
step reset-link make reset-link

# sign-off function groups
step signoff-gsu signoff_only signoff/gsu.toml lock,design,bench,mutants,coverage build/ci/signoff-gsu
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
