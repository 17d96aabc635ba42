#!/usr/bin/env bash
# Hunter against release 2.0's hunter, cycle for cycle

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/hunter_diff}
jobs=${UNIT_JOBS:-4}

# RTL_DIR runs the candidate from another copy of the sources
rtl=${RTL_DIR:-$root/rtl}
reference=${REFERENCE_COMMIT:-95365ad}
offsets=${SCORED_OFFSETS_LIST:-"16 32 48"}
seeds=${SEEDS:-"1 2"}
cycles=${CYCLES:-2000000}
sim_timeout=3600

fail() {
    echo "run_hunter_diff: FAIL: $*"
    exit 1
}

# Check tools and sources
for tool in verilator git timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ $jobs =~ ^[1-9][0-9]*$ ]] || fail "bad UNIT_JOBS value '$jobs'"
[[ $cycles =~ ^[1-9][0-9]*$ ]] || fail "bad CYCLES value '$cycles'"
for file in rx_capture.sv hunt_scorer.sv sync_hunter.sv clock_gate.sv; do
    [[ -f $rtl/$file ]] || fail "missing $rtl/$file"
done
mkdir -p "$build"

# Take the reference hunter from the release commit under a name of its own
ref_dir=$build/reference
mkdir -p "$ref_dir"
for file in sync_hunter.sv hunt_scorer.sv; do
    git -C "$root" show "$reference:rtl/$file" > "$ref_dir/$file" 2> "$ref_dir/git.log" \
        || fail "cannot read rtl/$file of commit $reference (see $ref_dir/git.log)"
done
sed -i -e 's/^module sync_hunter /module sync_hunter_release /' \
       -e 's/^module hunt_scorer /module hunt_scorer_release /' \
       -e 's/^\( *\)hunt_scorer u_scorer/\1hunt_scorer_release u_scorer/' "$ref_dir/sync_hunter.sv"
sed -i 's/^module hunt_scorer /module hunt_scorer_release /' "$ref_dir/hunt_scorer.sv"
grep -q '^module sync_hunter_release ' "$ref_dir/sync_hunter.sv" || fail "no sync_hunter module in the reference"
grep -q 'hunt_scorer_release u_scorer' "$ref_dir/sync_hunter.sv" || fail "no scorer instance in the reference"
grep -q '^module hunt_scorer_release ' "$ref_dir/hunt_scorer.sv" || fail "no hunt_scorer module in the reference"
echo "run_hunter_diff: reference is the hunter of commit $(git -C "$root" rev-parse --short "$reference")"

files=(
    "$rtl/rx_capture.sv"
    "$rtl/hunt_scorer.sv"
    "$rtl/sync_hunter.sv"
    "$rtl/clock_gate.sv"
    "$ref_dir/hunt_scorer.sv"
    "$ref_dir/sync_hunter.sv"
    "$root/tb/models/ICGx1_ASAP7_75t_L.sv"
    "$root/tests/equivalence/hunter_diff_tb.sv"
)
summary=()

for count in $offsets; do
    [[ $count =~ ^[0-9]+$ ]] || fail "bad SCORED_OFFSETS value '$count'"
    dir=$build/sim_$count
    mkdir -p "$dir"

    # Build both hunters into one bench
    echo "run_hunter_diff: building the bench for SCORED_OFFSETS $count"
    if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Werror-USERFATAL --timescale 1ns/1ps \
            -GSCORED_OFFSETS="$count" --top-module hunter_diff_tb -Mdir "$dir" \
            "${files[@]}" > "$dir/build.log" 2>&1; then
        tail -20 "$dir/build.log"
        fail "bench build failed for SCORED_OFFSETS $count (see $dir/build.log)"
    fi

    # Run each seed
    for seed in $seeds; do
        [[ $seed =~ ^[0-9]+$ ]] || fail "bad seed '$seed'"
        log=$dir/seed_$seed.log
        echo "run_hunter_diff: running SCORED_OFFSETS $count, seed $seed, $cycles cycles"
        status=0
        timeout "$sim_timeout" "$dir/Vhunter_diff_tb" +cycles="$cycles" +seed="$seed" > "$log" 2>&1 || status=$?
        grep -E "^hunter_diff_tb: [0-9]+ cycles compared|^hunter_diff_tb: group|^hunter_diff_tb: [0-9]+ group|^MISMATCH|^DIFF" "$log" || true
        [[ $status -eq 0 ]] || fail "bench exited with status $status (see $log)"
        grep -q "^DIFF FAIL" "$log" && fail "outputs differ or coverage missed for SCORED_OFFSETS $count, seed $seed"
        [[ $(grep -c "^DIFF PASS$" "$log") -eq 1 ]] || fail "no DIFF PASS for SCORED_OFFSETS $count, seed $seed"
        summary+=("SCORED_OFFSETS $count, seed $seed: $cycles cycles equal")
    done
done

printf 'run_hunter_diff: %s\n' "${summary[@]}"
echo "run_hunter_diff: PASS"
