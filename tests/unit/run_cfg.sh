#!/usr/bin/env bash
# Configuration path unit test and synthesis check

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_cfg}
seed=${SEED:-1}
jobs=${UNIT_JOBS:-4}

# RTL_DIR runs the testbench on another copy of the sources
rtl_dir=${RTL_DIR:-$root/rtl}

rtl=(sync_cell reset_sync clock_gate clock_mux cfg_path_reset cfg_fifo cfg_port cfg_regs)
models=(ICGx1_ASAP7_75t_L AO22x2_ASAP7_75t_L AOI22x1_ASAP7_75t_L INVx2_ASAP7_75t_L)

fail() {
    echo "run_cfg: FAIL: $*" >&2
    exit 1
}

# Check tools and sources
for tool in verilator yosys timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
[[ $jobs =~ ^[1-9][0-9]*$ ]] || fail "bad UNIT_JOBS value '$jobs'"
sources=()
for name in "${models[@]}"; do
    sources+=("$root/tb/models/$name.sv")
done
for name in "${rtl[@]}"; do
    sources+=("$rtl_dir/$name.sv")
done
# The testbench adds a snapshot store on the register outputs
store=(
    "$rtl_dir/snapshot_store.sv"
    "$rtl_dir/sram_64x256.sv"
    "$rtl_dir/sram_64x28.sv"
    "$rtl_dir/memory_clock_gate.sv"
    "$root/tb/models/fakeram7_64x256.sv"
    "$root/tb/models/fakeram7_64x28.sv"
    "$root/tests/models/ICGx8DC_ASAP7_75t_L.sv"
)
for file in "${sources[@]}" "${store[@]}" "$root/tests/unit/cfg_tb.sv"; do
    [[ -f $file ]] || fail "missing $file"
done
mkdir -p "$build"

# Lint the RTL
echo "run_cfg: lint"
for top in cfg_port cfg_regs cfg_fifo reset_sync clock_mux; do
    timeout 120 verilator --lint-only -Wall "${sources[@]}" --top-module "$top" \
        >"$build/lint_$top.log" 2>&1 || fail "lint of $top, see $build/lint_$top.log"
    if grep -q '%Warning\|%Error' "$build/lint_$top.log"; then
        fail "lint of $top has warnings, see $build/lint_$top.log"
    fi
done

# Build the testbench
echo "run_cfg: build"
timeout 600 nice verilator --binary --timing --assert -j "$jobs" --threads 1 --timescale 1ps/10fs \
    -Wno-fatal -Wno-ZERODLY -Wno-IMPLICITSTATIC -Wno-WIDTHEXPAND \
    "${sources[@]}" "${store[@]}" "$root/tests/unit/cfg_tb.sv" --top-module cfg_tb \
    --Mdir "$build/obj" -o cfg_tb >"$build/build.log" 2>&1 || fail "testbench build, see $build/build.log"

# Run it
echo "run_cfg: simulate (seed $seed)"
status=0
timeout 600 nice "$build/obj/cfg_tb" "+verilator+seed+$seed" 2>&1 | tee "$build/sim.log" || status=$?
[[ $status -eq 0 ]] || fail "simulation exited with status $status"
grep -q '^cfg_tb: PASS$' "$build/sim.log" || fail "simulation did not report PASS"
if grep -q '^ERROR' "$build/sim.log"; then
    fail "simulation reported errors"
fi

# Synthesize each unit on the kit's LVT cells and count cells
echo "run_cfg: synthesis check"
liberty=()
for pattern in SEQ_LVT_TT SIMPLE_LVT_TT INVBUF_LVT_TT AO_LVT_TT OA_LVT_TT; do
    file=$(ls "${FLOW_HOME:?FLOW_HOME is not set}"/platforms/asap7/lib/NLDM/asap7sc7p5t_${pattern}_*.lib* 2>/dev/null | head -n 1)
    [[ -n $file ]] || fail "no $pattern liberty file"
    case $file in
        *.gz) gzip -dc "$file" >"$build/$(basename "${file%.gz}")"; liberty+=("$build/$(basename "${file%.gz}")") ;;
        *) liberty+=("$file") ;;
    esac
done

# Keep ABC's merged library cache private and fresh. ABC crashed on a merge
# that began with the buffer library, and the cache is keyed by the set of
# files, not their order, so a bad merge left in /tmp is reused. The folder
# stays short, because ABC hangs under a long TMPDIR where TERM is unset, as
# in CI.
TMPDIR=$(mktemp -d /tmp/run_cfg.XXXXXX)
export TMPDIR
trap 'rm -rf "$TMPDIR"' EXIT

rtl_files=()
for name in "${rtl[@]}"; do
    rtl_files+=("$rtl_dir/$name.sv")
done

for top in cfg_port cfg_regs cfg_fifo; do
    script=$build/synth_$top.ys
    {
        for file in "${liberty[@]}"; do
            echo "read_liberty -lib $file"
        done
        echo "read_slang ${rtl_files[*]} --top $top"
        echo "hierarchy -check -top $top"
        echo "synth -flatten -top $top"
        echo "dfflibmap -liberty ${liberty[0]}"
        # Map logic without the sequential library, simple gates first
        echo "abc -liberty ${liberty[1]} -liberty ${liberty[2]} -liberty ${liberty[3]} -liberty ${liberty[4]}"
        echo "opt_clean"
        echo "check -assert"
        echo "tee -o $build/stat_$top.txt stat"
    } >"$script"
    timeout 900 nice yosys -q -s "$script" >"$build/synth_$top.log" 2>&1 || fail "synthesis of $top, see $build/synth_$top.log"
    cells=$(awk '/^ +[0-9]+ +cells$/ {print $1; exit} /Number of cells:/ {print $NF; exit}' "$build/stat_$top.txt")
    [[ -n $cells ]] || fail "no cell count in $build/stat_$top.txt"
    flops=$(awk '$2 ~ /^DFF/ {sum += $1} END {print sum + 0}' "$build/stat_$top.txt")
    gates=$(awk '$2 ~ /^ICG/ {sum += $1} END {print sum + 0}' "$build/stat_$top.txt")
    echo "run_cfg: $top: $cells cells, $flops flip-flops, $gates clock gates"
done

echo "run_cfg: PASS"
