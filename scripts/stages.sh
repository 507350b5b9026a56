# Content keys of the flow stages; sourced by the full run, not run
#
# A stage reruns only when the content of its input files, the tools, its level's thread count or
# the stage before it has changed, never because of file dates, so a fresh checkout goes on from a build folder whose
# results are still current. The stamp holds the key and a token of the run that wrote it, and a
# later stage hashes the whole stamp, so everything after a rerun stage runs again too.

stamps=build/stamps
mkdir -p "$stamps"

tools_version=$( { openroad -version; yosys -V; signoff --version; sta -version; } 2>&1 )

stage_key() {
    local after=$1
    shift
    {
        echo "$tools_version"
        echo "cores ${STAGE_CORES:-}"
        for previous in $after; do
            cat "$stamps/$previous.stamp" || return 1
        done
        sha256sum "$@" || return 1
    } | sha256sum | cut -c1-16
}

# keyed NAME "AFTER..." OUTPUT INPUT... -- COMMAND...
# The status of the command is kept in the stamp and given again when the stage is current.
keyed() {
    local name=$1 after=$2 output=$3
    shift 3
    local inputs=()
    while [ "$1" != "--" ]; do
        inputs+=("$1")
        shift
    done
    shift
    local key
    key=$(stage_key "$after" "${inputs[@]}") || { echo "$name: no key, an input or an earlier stage is missing"; return 1; }
    if [ -f "$stamps/$name.stamp" ] && [ -e "$output" ] && [ "$(cut -d' ' -f1 "$stamps/$name.stamp")" = "$key" ]; then
        local kept
        kept=$(cut -d' ' -f2 "$stamps/$name.stamp")
        echo "$name: current at key $key, status $kept kept"
        return "$kept"
    fi
    rm -f "$stamps/$name.stamp"
    "$@"
    local status=$?
    # a flow stage that fails leaves no stamp, so it runs again next time
    if [ "$status" -eq 0 ] || [ "${KEEP_FAILED:-0}" = 1 ]; then
        echo "$key $status $(date +%s%N)" >"$stamps/$name.stamp"
    fi
    return "$status"
}
