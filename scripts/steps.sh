# Step runner shared by the CI checks and the full sign-off run; sourced, not run

passed=0
failed=0
listed=0
failures=()
last_status=0

# A project check that fails while signoff/pending lists its key (a row key without a colon) is a listed miss.
listed_miss() {
    [ -f signoff/pending ] && grep -Eq "^$1[[:space:]]" signoff/pending
}

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    "$@"
    local status=$?
    last_status=$status
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "=== $name: passed in $((SECONDS - start)) s"
    elif [ "$status" -eq 3 ]; then
        listed=$((listed + 1))
        echo "=== $name: open, every failure listed in signoff/pending, in $((SECONDS - start)) s"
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

# A whole run passes only on SIGNOFF PASS. OPEN, where every failure is pending, returns 3.
# A whole run also renews runs/signoff.csv, which its record check reads on the next run, so the
# file is committed from the run whose figures the documents quote.
signoff_whole() {
    local config=$1 out=$2
    mkdir -p "$out.log.d"
    signoff run "$config" --out "$out" -j "${SIGNOFF_JOBS:-8}" --record 2>&1 | tee "$out.log.d/run.log"
    if tail -n 1 "$out.log.d/run.log" | grep -q '^SIGNOFF PASS'; then
        return 0
    elif tail -n 1 "$out.log.d/run.log" | grep -q '^SIGNOFF OPEN'; then
        return 3
    fi
    return 1
}

signoff_early() {
    local config=$1 database=$2 out=$3
    mkdir -p "$out.log.d"
    [ -f "$database" ] || { echo "missing $database"; return 1; }
    signoff run "$config" --early "$database" --out "$out" -j 8 2>&1 | tee "$out.log.d/run.log"
    verdict "$out.log.d/run.log"
}

