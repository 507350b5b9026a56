#!/usr/bin/env bash
# One check counted as the full run counts it; fails unless the check passed or every failure is listed
# Usage: scripts/run_step.sh NAME COMMAND...
set -uo pipefail
cd "$(dirname "$0")/.."

source scripts/steps.sh

step "$@"
[ "$failed" -eq 0 ]
