# Step runner shared by the CI checks and the full sign-off run; sourced, not run

passed=0
failed=0
listed=0
failures=()
last_status=0

# A failed project check counts as listed only when it named every failing item, in "FAIL ITEM"
# lines that add up to the failed count of its last "N items, N failed" (or "N passed, N failed")
# line, and signoff/pending has a row STEP:ITEM (ITEM may hold *) for each of them.
listed_miss() {
    local name=$1 output=$2
    [ -f signoff/pending ] || return 1
    local items patterns counted
    mapfile -t items < <(sed -nE 's/^FAIL ([^ :]+).*/\1/p' "$output" | sort -u)
    counted=$(grep -E ': [0-9]+ (items|passed), [0-9]+ failed$' "$output" | tail -n 1 | sed -E 's/.* ([0-9]+) failed$/\1/')
    if [ "${#items[@]}" -eq 0 ] || [ -z "$counted" ] || [ "$counted" -ne "$(grep -cE '^FAIL ' "$output")" ]; then
        echo "=== $name: its failures are not named item by item"
        return 1
    fi
    mapfile -t patterns < <(awk -v key="$name:" 'index($1, key) == 1 {print substr($1, length(key) + 1)}' signoff/pending)
    local item pattern covered=1
    for item in "${items[@]}"; do
        for pattern in "${patterns[@]}" ""; do
            [ -n "$pattern" ] && [[ $item == $pattern ]] && break
        done
        if [ -z "$pattern" ]; then
            echo "=== $name: $item is not in signoff/pending"
            covered=0
        fi
    done
    [ "$covered" -eq 1 ]
}

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    local output
    output=$(mktemp)
    "$@" 2>&1 | tee "$output"
    local status=${PIPESTATUS[0]}
    last_status=$status
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "=== $name: passed in $((SECONDS - start)) s"
    elif [ "$status" -eq 3 ]; then
        listed=$((listed + 1))
        echo "=== $name: open, every failure listed in signoff/pending, in $((SECONDS - start)) s"
    elif listed_miss "$name" "$output"; then
        listed=$((listed + 1))
        echo "=== $name: failed, listed in signoff/pending, in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAILED in $((SECONDS - start)) s"
    fi
    rm -f "$output"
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

