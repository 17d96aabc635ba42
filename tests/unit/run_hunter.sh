#!/usr/bin/env bash
# Hunter and shifter unit tests

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_hunt}
jobs=${UNIT_JOBS:-4}

# RTL_DIR runs the bench on another copy of the sources
rtl=${RTL_DIR:-$root/rtl}
offsets=${SCORED_OFFSETS_LIST:-"16 32 48"}
sim_timeout=300
synth_timeout=1800

fail() {
    echo "run_hunter: FAIL: $*"
    exit 1
}

usage() {
    echo "usage: $0 [sim|synth|all]"
    exit 2
}

mode=${1:-all}
case $mode in
    sim|synth|all) ;;
    *) usage ;;
esac

# Check tools and sources
for tool in verilator yosys timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ $jobs =~ ^[1-9][0-9]*$ ]] || fail "bad UNIT_JOBS value '$jobs'"

rtl_files=(
    "$rtl/rx_capture.sv"
    "$rtl/hunt_scorer.sv"
    "$rtl/sync_hunter.sv"
    "$rtl/word_aligner.sv"
    "$rtl/clock_gate.sv"
)
bench_files=(
    "$root/tb/models/ICGx1_ASAP7_75t_L.sv"
    "$root/tests/unit/hunter_tb.sv"
)
for file in "${rtl_files[@]}" "${bench_files[@]}"; do
    [[ -f $file ]] || fail "missing $file"
done

mkdir -p "$build"
summary=()

# Build and run the bench for one SCORED_OFFSETS value
simulate() {
    local count=$1
    local dir=$build/sim_$count
    local log=$dir/run.log

    echo "run_hunter: building the bench for SCORED_OFFSETS $count"
    mkdir -p "$dir"
    if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Werror-USERFATAL --timescale 1ns/1ps \
            -GSCORED_OFFSETS="$count" --top-module hunter_tb -Mdir "$dir" \
            "${rtl_files[@]}" "${bench_files[@]}" > "$dir/build.log" 2>&1; then
        tail -20 "$dir/build.log"
        fail "bench build failed for SCORED_OFFSETS $count (see $dir/build.log)"
    fi

    echo "run_hunter: running the bench for SCORED_OFFSETS $count"
    local status=0
    (cd "$root" && timeout "$sim_timeout" "$dir/Vhunter_tb") > "$log" 2>&1 || status=$?
    grep -E "^hunter_tb:|^reference: [0-9]|^MISMATCH|^BENCH" "$log" || true
    [[ $status -eq 0 ]] || fail "bench exited with status $status for SCORED_OFFSETS $count (see $log)"
    grep -q "^BENCH FAIL" "$log" && fail "bench reported a failure for SCORED_OFFSETS $count"
    [[ $(grep -c "^BENCH PASS$" "$log") -eq 1 ]] || fail "no BENCH PASS for SCORED_OFFSETS $count"
    summary+=("SCORED_OFFSETS $count: bench passed")
}

# Synthesize the hunter for one SCORED_OFFSETS value and report its cells
synthesize() {
    local count=$1
    local dir=$build/synth_$count
    local log=$dir/yosys.log
    local platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
    local seq_lib=$platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib

    [[ -f $seq_lib ]] || fail "missing $seq_lib"
    mkdir -p "$dir"
    echo "run_hunter: synthesizing sync_hunter for SCORED_OFFSETS $count"
    if ! timeout "$synth_timeout" nice yosys -p "
            read_liberty -lib $seq_lib
            read_slang -G SCORED_OFFSETS=$count --top sync_hunter ${rtl_files[*]}
            synth -top sync_hunter
            stat" > "$log" 2>&1; then
        tail -20 "$log"
        fail "synthesis failed for SCORED_OFFSETS $count (see $log)"
    fi

    local cells flops
    cells=$(awk '/^=== sync_hunter ===/ { found = 1 } found && $2 == "cells" { value = $1 } END { print value }' "$log")
    flops=$(awk '/^=== sync_hunter ===/ { found = 1; n = 0 } found && $2 ~ /^\$_(S)?DFF/ { n += $1 } END { print n }' "$log")
    [[ $cells =~ ^[0-9]+$ && $cells -gt 0 ]] || fail "no cell count in $log"
    [[ $flops =~ ^[0-9]+$ && $flops -gt 0 ]] || fail "no flip-flop count in $log"
    echo "run_hunter: SCORED_OFFSETS $count: $cells cells, $flops flip-flops"
    summary+=("SCORED_OFFSETS $count: $cells cells, $flops flip-flops")
}

for count in $offsets; do
    [[ $count =~ ^[0-9]+$ ]] || fail "bad SCORED_OFFSETS value '$count'"
    if [[ $mode != synth ]]; then
        simulate "$count"
    fi
    if [[ $mode != sim ]]; then
        synthesize "$count"
    fi
done

printf 'run_hunter: %s\n' "${summary[@]}"
echo "run_hunter: PASS"
