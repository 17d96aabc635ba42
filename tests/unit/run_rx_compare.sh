#!/usr/bin/env bash
# Input capture against release 2.0, cycle for cycle

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_rx}
jobs=${UNIT_JOBS:-4}
cycles=${RX_CYCLES:-4000000}
seed=${SEED:-1}

# RTL_DIR runs the bench on another copy of the sources. The reference is
# release 2.0's rx_capture, read from its commit unless REFERENCE_RTL names
# a file.
rtl=${RTL_DIR:-$root/rtl}
commit=${REFERENCE_COMMIT:-95365ad}
reference=${REFERENCE_RTL:-}

fail() {
    echo "run_rx_compare: FAIL: $*"
    exit 1
}

# Check tools and sources
for tool in verilator timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ $jobs =~ ^[1-9][0-9]*$ ]] || fail "bad UNIT_JOBS value '$jobs'"
[[ $cycles =~ ^[1-9][0-9]*$ ]] || fail "bad RX_CYCLES value '$cycles'"
[[ $seed =~ ^[0-9]+$ ]] || fail "bad SEED value '$seed'"
for file in "$rtl/rx_capture.sv" "$root/tests/unit/rx_compare_tb.sv"; do
    [[ -f $file ]] || fail "missing $file"
done
mkdir -p "$build"

# Take the reference and rename its module
echo "run_rx_compare: reference from ${reference:-commit $commit}"
if [[ -n $reference ]]; then
    [[ -f $reference ]] || fail "missing $reference"
    cp "$reference" "$build/reference.sv"
else
    command -v git > /dev/null || fail "git not found"
    git -C "$root" show "$commit:rtl/rx_capture.sv" > "$build/reference.sv" 2> "$build/reference.log" \
        || fail "cannot read rtl/rx_capture.sv of commit $commit (see $build/reference.log)"
fi
sed -i 's/^module rx_capture\b/module rx_capture_reference/' "$build/reference.sv"
grep -q '^module rx_capture_reference' "$build/reference.sv" || fail "no module rx_capture in the reference"

# Build the bench
echo "run_rx_compare: building the bench"
if ! timeout 600 nice verilator --binary --timing -j "$jobs" -Wno-fatal --timescale 1ns/1ps \
        -GCYCLES="$cycles" -GSEED="$seed" --top-module rx_compare_tb -Mdir "$build/obj" \
        "$rtl/rx_capture.sv" "$build/reference.sv" "$root/tests/unit/rx_compare_tb.sv" > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    fail "bench build failed (see $build/build.log)"
fi

# Run it
echo "run_rx_compare: running $cycles cycles, seed $seed"
status=0
timeout 1800 nice "$build/obj/Vrx_compare_tb" > "$build/run.log" 2>&1 || status=$?
grep -E "^rx_compare_tb:|^MISMATCH|^BENCH" "$build/run.log" || true
[[ $status -eq 0 ]] || fail "bench exited with status $status (see $build/run.log)"
grep -q "^BENCH FAIL" "$build/run.log" && fail "bench reported a failure"
[[ $(grep -c "^BENCH PASS$" "$build/run.log") -eq 1 ]] || fail "no BENCH PASS"
echo "run_rx_compare: PASS"
