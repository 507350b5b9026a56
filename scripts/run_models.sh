#!/usr/bin/env bash
# Build and run the Murphi models of the register handshakes and the issue pipeline
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
build=${MODEL_DIR:-$root/build/model}
limit=300
threads=${MODEL_THREADS:-4}

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_models: $tool is not installed" >&2
    exit 1
  fi
done

mkdir -p "$build"
failed=0

# The handshake model runs once for each data path and once with both, by rewriting its run constants.
# The last two let a reset start only while both sides are linked, or they run past the limit.
sed -e 's/^  FAULTS: .*/  FAULTS: 0;/' "$root/model/murphi/handshake.m" > "$build/handshake_no_faults.m"
sed -e 's/^  BOUND_WRITES: .*/  BOUND_WRITES: 0;/' -e 's/^  OVERLAP: .*/  OVERLAP: 0;/' \
  "$root/model/murphi/handshake.m" > "$build/handshake_no_writes.m"
sed -e 's/^  OVERLAP: .*/  OVERLAP: 0;/' "$root/model/murphi/handshake.m" > "$build/handshake.m"
cp "$root/model/murphi/issue.m" "$build/issue.m"

for model in handshake_no_faults handshake_no_writes handshake issue; do
  rumur --threads "$threads" --deadlock-detection off --colour off \
    --output "$build/$model.c" "$build/$model.m"
  cc -O2 -mcx16 -o "$build/$model" "$build/$model.c" -lpthread

  # a run past the limit counts as a failure, the model must then be cut down
  start=$(date +%s)
  if timeout "$limit" "$build/$model" > "$build/$model.log" 2>&1 \
      && grep -q "No error found" "$build/$model.log"; then
    result=pass
  else
    result=FAIL
    failed=1
  fi
  seconds=$(( $(date +%s) - start ))

  states=$(grep -oE "[0-9]+ states, [0-9]+ rules fired" "$build/$model.log" | tail -n 1 || true)
  echo "$model: $result in ${seconds} s, ${states:-no state count}, log $build/$model.log"
done

exit "$failed"
