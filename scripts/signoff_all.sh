#!/usr/bin/env bash
# Every level from this checkout to GDS, the sign-off command on each, the project's own checks
# and the hand-off views; prints "N passed, N failed" last
set -uo pipefail
cd "$(dirname "$0")/.."

source scripts/steps.sh
source scripts/stages.sh

# Fixed thread counts, so that a rerun repeats. The partition routes beside the top, and the two
# together take 15 threads, this machine's count.
export BANK_CORES=${BANK_CORES:-8}
export TOP_CORES=${TOP_CORES:-7}
export SIGNOFF_JOBS=${SIGNOFF_JOBS:-6}

run_dir=build/run
rm -rf "$run_dir"
mkdir -p "$run_dir"

bank_results=build/gsu_bank/results/asap7/gsu_bank/base
top_results=build/gsu/results/asap7/gsu/base
tree_views=BANK_VIEWS=build/gsu_bank/views-tree
bank_rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/gsu_bank.json'))['files']))")
top_rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/gsu.json'))['files']))")
checked=$(git ls-files signoff tb rtl model designs tests)

stage() {
    local name=$1
    shift
    step "$name" keyed "$name" "$@"
    [ "$last_status" -eq 0 ]
}

bank_stage() {
    STAGE_CORES=$BANK_CORES stage "$@"
}

top_stage() {
    STAGE_CORES=$TOP_CORES stage "$@"
}

# sign-off keeps its verdict in the stamp, so a current FAIL is not run again
signoff_stage() {
    local name=$1
    shift
    KEEP_FAILED=1 step "$name" keyed "$name" "$@"
}

# A branch runs in a subshell of its own and counts only its own steps, since the steps before
# the branches are already in this shell's counts.
branch() {
    passed=0
    failed=0
    listed=0
    failures=()
    "$1" >"$run_dir/$1.log" 2>&1
    echo "$passed $failed $listed ${failures[*]:-}" >"$run_dir/$1.counts"
}

# partition to its clock tree, and views of the tree for the top
bank_stage bank-synth "" $bank_results/1_synth.odb designs/gsu_bank.json $bank_rtl \
    flow/gsu_bank/config.mk flow/gsu_bank/bank.mk flow/gsu_bank/func.sdc -- make bank-synth-again &&
bank_stage bank-floorplan bank-synth $bank_results/2_floorplan.odb \
    flow/gsu_bank/floorplan.tcl flow/gsu_bank/pdn.tcl flow/lib/scan_swap.tcl -- make bank-floorplan-again &&
bank_stage bank-place bank-floorplan $bank_results/3_place.odb flow/lib/scan_stitch.tcl -- make bank-place-again &&
bank_stage bank-cts bank-place $bank_results/4_cts.odb \
    flow/gsu_bank/clock.tcl flow/lib/macro_clocks.tcl flow/lib/clone_clock_gates.tcl flow/lib/clock_report.tcl \
    flow/lib/clock_balance.tcl flow/lib/post_cts.tcl -- \
    make bank-cts-again &&
bank_stage bank-views-tree bank-cts build/gsu_bank/views-tree/gsu_bank.lef flow/lib/write_views.tcl flow/gsu/top.mk -- \
    make bank-views-tree
tree_status=$?

# partition routing, views and sign-off
partition() {
    bank_stage bank-route bank-cts $bank_results/5_route.odb flow/gsu_bank/global_route.tcl flow/lib/global_route.tcl -- \
        make bank-route-again || return
    bank_stage bank-finish bank-route $bank_results/6_final.gds flow/gsu_bank/config.mk -- make bank-finish-again || return
    touch "$run_dir/bank-finish.done"
    bank_stage bank-views bank-finish build/gsu_bank/views/gsu_bank.lef flow/lib/write_views.tcl flow/gsu/top.mk -- \
        make bank-views-final || return
    touch "$run_dir/bank-views.done"
    signoff_stage signoff-gsu_bank "bank-finish" build/signoff/gsu_bank $checked -- \
        signoff_whole signoff/gsu_bank.toml build/signoff/gsu_bank
}

# top on the tree views; its GDS takes in the routed partition's
top() {
    top_stage top-synth bank-views-tree $top_results/1_synth.odb designs/gsu.json $top_rtl \
        flow/gsu/config.mk flow/gsu/top.mk flow/gsu/func.sdc flow/gsu/shift.sdc -- make top-synth-again $tree_views || return
    top_stage top-floorplan top-synth $top_results/2_floorplan.odb \
        flow/gsu/floorplan.tcl flow/gsu/pdn.tcl flow/gsu/blockages.tcl flow/lib/scan_swap.tcl -- make top-floorplan $tree_views || return
    top_stage top-place top-floorplan $top_results/3_place.odb \
        flow/gsu/scan_stitch.tcl flow/lib/connect_supplies.tcl flow/lib/place_checks.tcl -- make top-place $tree_views || return
    top_stage top-cts top-place $top_results/4_cts.odb flow/gsu/clock.tcl flow/gsu/htree.tcl \
        flow/lib/clock_report.tcl flow/lib/clock_balance.tcl flow/lib/macro_clocks.tcl flow/lib/clone_clock_gates.tcl \
        flow/lib/post_cts.tcl -- make top-cts $tree_views || return
    top_stage top-route top-cts $top_results/5_route.odb flow/gsu/global_route.tcl flow/gsu/htree_route.tcl \
        flow/gsu/detail_route_post.tcl flow/lib/global_route.tcl -- \
        make top-route $tree_views || return
    while [ ! -e "$run_dir/bank-finish.done" ]; do
        [ -e "$run_dir/partition.counts" ] && { echo "top-finish: the partition has no GDS"; return 1; }
        sleep 60
    done
    top_stage top-finish "top-route bank-finish" $top_results/6_final.gds flow/gsu/final_report.tcl -- \
        make top-finish $tree_views || return
    touch "$run_dir/top-finish.done"
    while [ ! -e "$run_dir/bank-views.done" ]; do
        [ -e "$run_dir/partition.counts" ] && { echo "signoff-gsu: the partition has no final views"; return 1; }
        sleep 60
    done
    signoff_stage signoff-gsu "top-finish bank-views" build/signoff/gsu $checked -- \
        signoff_whole signoff/gsu.toml build/signoff/gsu
}

# The project's checks read the final databases, both levels' extracted parasitics from their
# sign-off runs and the sign-off reports. They start once the top's sign-off has written its
# parasitics and the partition's sign-off has ended, beside the rest of the top's sign-off, so that
# they run even where the top's sign-off does not end (see the README's Known weaknesses).
top_log=build/signoff/gsu.log.d/run.log
checks() {
    while :; do
        if [ -e "$run_dir/top-finish.done" ] && [ -e "$run_dir/bank-views.done" ] \
            && [ -e "$run_dir/partition.counts" ] && [ -f "$top_log" ] \
            && grep -Eq '^ *(PASS|FAIL|OPEN|N/A) +parasitics ' "$top_log"; then
            break
        fi
        if [ -e "$run_dir/top.counts" ] || { [ -e "$run_dir/partition.counts" ] && [ ! -e "$run_dir/bank-views.done" ]; }; then
            if ! [ -e "$run_dir/top-finish.done" ] || ! [ -e "$run_dir/bank-views.done" ]; then
                failed=$((failed + 1))
                failures+=("levels not built, project checks not run")
                return
            fi
            break
        fi
        sleep 60
    done
    step flat_timing bash scripts/flat_timing.sh
    step scan_shift_gsu_bank bash scripts/scan_shift.sh gsu_bank
    step scan_shift_gsu bash scripts/scan_shift.sh gsu
    step xcheck bash scripts/xcheck.sh rtl
    step xcheck_netlist bash scripts/xcheck.sh netlist
    step reset_link make reset-link

    # The static drop of each level and the clock arrivals of the hand-off SDC come from the
    # sign-off reports, which are written when each run ends.
    while [ ! -e "$run_dir/top.counts" ]; do
        sleep 60
    done
    step targets bash scripts/check_targets.sh build/targets
    step handoff make handoff
}

if [ "$tree_status" -eq 0 ]; then
    branch partition &
    branch top &
    branch checks &
    wait
    cat "$run_dir/partition.log" "$run_dir/top.log" "$run_dir/checks.log"
    for branch in partition top checks; do
        read -r branch_passed branch_failed branch_listed branch_failures <"$run_dir/$branch.counts"
        passed=$((passed + branch_passed))
        failed=$((failed + branch_failed))
        listed=$((listed + branch_listed))
        failures+=($branch_failures)
    done
fi

if [ "$tree_status" -ne 0 ]; then
    failed=$((failed + 1))
    failures+=("levels not built, project checks not run")
fi

echo "failed steps: ${failures[*]:-none}; open or listed: $listed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
