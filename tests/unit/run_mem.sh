#!/usr/bin/env bash
# Hold buffer, tap engine and snapshot store unit tests

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_mem}
jobs=${UNIT_JOBS:-4}

# RTL_DIR runs the testbench on another copy of the sources
rtl_dir=${RTL_DIR:-$root/rtl}
step=${1:-all}
shift || true
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
    tests=(release restore full gates snapread hold)
fi

rtl=(
    "$rtl_dir/hold_buffer.sv"
    "$rtl_dir/tap_engine.sv"
    "$rtl_dir/snapshot_store.sv"
    "$rtl_dir/sram_256x128.sv"
    "$rtl_dir/sram_64x256.sv"
    "$rtl_dir/sram_64x28.sv"
    "$rtl_dir/clock_gate.sv"
    "$rtl_dir/memory_clock_gate.sv"
)
models=(
    "$root/tb/models/fakeram_256x128.sv"
    "$root/tb/models/fakeram7_64x256.sv"
    "$root/tb/models/fakeram7_64x28.sv"
    "$root/tb/models/ICGx1_ASAP7_75t_L.sv"
    "$root/tests/models/ICGx8DC_ASAP7_75t_L.sv"
)

die() {
    echo "run_mem: FAIL: $*"
    exit 1
}

need_tool() {
    command -v "$1" > /dev/null || die "$1 not found"
}

need_file() {
    for file in "$@"; do
        [ -f "$file" ] || die "missing $file"
    done
}

[[ $jobs =~ ^[1-9][0-9]*$ ]] || die "bad UNIT_JOBS value '$jobs'"
mkdir -p "$build"

run_sim() {
    need_tool verilator
    need_tool timeout
    need_file "${rtl[@]}" "${models[@]}" "$root/tests/unit/mem_tb.sv"

    echo "run_mem: building the testbench"
    rm -rf "$build/obj"
    if ! nice verilator --binary --timing --assert --timescale 1ns/1ps -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
            --top-module mem_tb -Mdir "$build/obj" -o mem_tb \
            "${rtl[@]}" "${models[@]}" "$root/tests/unit/mem_tb.sv" > "$build/build.log" 2>&1; then
        tail -n 30 "$build/build.log"
        die "testbench build failed, see $build/build.log"
    fi

    failed=0
    for test in "${tests[@]}"; do
        log=$build/$test.log
        echo "run_mem: running $test"
        status=0
        # shellcheck disable=SC2086
        timeout 300 nice "$build/obj/mem_tb" +test="$test" ${MEM_PLUSARGS:-} > "$log" 2>&1 || status=$?
        grep "^mem_tb: " "$log" | sed 's/^/    /' | tail -n 12
        if [ "$status" -ne 0 ]; then
            echo "run_mem: $test FAILED (exit status $status), see $log"
            failed=1
        elif [ "$(grep -v '^- ' "$log" | tail -n 1)" != "MEM PASS" ]; then
            echo "run_mem: $test FAILED (no pass line), see $log"
            failed=1
        elif grep -q -e "ERROR" -e "%Error" -e "%Warning" "$log"; then
            echo "run_mem: $test FAILED (error in log), see $log"
            failed=1
        else
            echo "run_mem: $test passed"
        fi
    done
    [ "$failed" -eq 0 ] || die "simulation"
}

run_synth() {
    need_tool yosys
    [ -n "${FLOW_HOME:-}" ] || die "FLOW_HOME is not set"
    platform=$FLOW_HOME/platforms/asap7
    lib=$platform/lib/NLDM
    macros=("$lib/fakeram_256x128.lib" "$lib/fakeram7_64x256.lib" "$lib/fakeram7_64x28.lib")
    cells=(
        "$lib/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib"
        "$lib/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz"
        "$lib/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz"
        "$lib/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz"
        "$lib/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz"
    )
    need_file "${rtl[@]}" "${macros[@]}" "${cells[@]}"

    # Unpack the cell libraries for the mapper
    liberty=()
    for file in "${cells[@]}"; do
        name=$(basename "$file" .gz)
        if [[ $file == *.gz ]]; then
            gunzip -c "$file" > "$build/$name"
        else
            cp "$file" "$build/$name"
        fi
        liberty+=("-liberty $build/$name")
    done

    for top in hold_buffer tap_engine snapshot_store; do
        echo "run_mem: synthesizing $top"
        script=$build/synth_$top.ys
        {
            for file in "${macros[@]}"; do
                echo "read_liberty -lib $file"
            done
            for file in "${liberty[@]}"; do
                echo "read_liberty -lib ${file#-liberty }"
            done
            echo "read_slang --threads $jobs --top $top ${rtl[*]}"
            echo "hierarchy -check -top $top"
            echo "chformal -remove"
            echo "synth -flatten -top $top"
            echo "dfflibmap ${liberty[0]} -dont_use *x4_ASAP7* -dont_use DFFHQx*_ASAP7*"
            # Keep the mapper off multi-output and fractional-drive cells, as the layout flow does
            echo "abc ${liberty[*]} -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use FA*_ASAP7* -dont_use HA*_ASAP7*"
            echo "opt_clean"
            echo "check -assert"
            echo "stat ${liberty[*]}"
        } > "$script"
        if ! timeout 1800 nice yosys -q -l "$build/synth_$top.log" -s "$script" > /dev/null 2>&1; then
            tail -n 20 "$build/synth_$top.log"
            die "synthesis of $top failed, see $build/synth_$top.log"
        fi
        grep -q "Chip area" "$build/synth_$top.log" || die "no cell statistics for $top"
        # Report the mapped statistics, the last table in the log
        awk '/Printing statistics/ {table++; cells = flops = gates = macros = 0}
             table && $3 == "cells" {cells = $1}
             table && /DFF/ {flops += $1}
             table && /ICG/ {gates += $1}
             table && /fakeram/ {macros += $1}
             /Chip area for module/ {area = $NF}
             END {if (cells == 0 || flops == 0 || area == "") exit 1
                  printf "    %d cells, %d flip-flops, %d clock gates, %d macros, %s um2 without macros\n",
                         cells, flops, gates, macros, area}' "$build/synth_$top.log" \
            || die "cell statistics of $top not understood"
    done
}

case "$step" in
    sim)   run_sim ;;
    synth) run_synth ;;
    all)   run_sim; run_synth ;;
    *)     die "usage: run_mem.sh [sim|synth|all] [test ...], with plusargs in MEM_PLUSARGS" ;;
esac

echo "run_mem: PASS"
