#!/bin/sh
# Syndrome checker unit test
set -eu

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/unit_synd}
JOBS=4
cd "$ROOT"

# Check the tools
for tool in python3 verilator timeout; do
    command -v "$tool" >/dev/null || { echo "run_syndrome: $tool not found" >&2; exit 1; }
done
mkdir -p "$BUILD"

# RTL_DIR runs the testbench on another copy of the sources
RTL_DIR=${RTL_DIR:-rtl}
RTL="$RTL_DIR/clock_gate.sv $RTL_DIR/syndrome_csa.sv $RTL_DIR/syndrome_rotate.sv $RTL_DIR/syndrome_count.sv $RTL_DIR/syndrome_check.sv"
MODELS="tb/models/ICGx1_ASAP7_75t_L.sv"
status=0

for table in main alt; do
    case $table in
        main) package=$RTL_DIR/ldpc_matrix_pkg.sv ;;
        alt)  package=tests/cases/ldpc_alt/ldpc_matrix_pkg.sv ;;
    esac
    echo "== table $table ($package)"

    # Test the table
    python3 model/ldpc_matrix.py --self-test --package "$package" --trials 5 > "$BUILD/$table.selftest.log" \
        || { tail -n 5 "$BUILD/$table.selftest.log"; echo "run_syndrome: self-test of $package failed" >&2; exit 1; }
    tail -n 1 "$BUILD/$table.selftest.log"

    # Write the vectors
    python3 tests/unit/syndrome_vectors.py --package "$package" --out "$BUILD/$table" > "$BUILD/$table.vectors.log"
    head -n 1 "$BUILD/$table.vectors.log"

    # Build the testbench
    echo "building $BUILD/obj_$table"
    verilator --binary --timing --assert -j "$JOBS" -Wno-fatal -Werror-USERFATAL -Wno-lint -Wno-style \
        --top-module syndrome_check_tb -Mdir "$BUILD/obj_$table" \
        "$package" $MODELS $RTL tests/unit/syndrome_check_tb.sv > "$BUILD/$table.build.log" 2>&1 \
        || { tail -n 20 "$BUILD/$table.build.log"; echo "run_syndrome: build failed" >&2; exit 1; }

    # Run it
    log="$BUILD/$table.sim.log"
    if timeout 300 "$BUILD/obj_$table/Vsyndrome_check_tb" "+stim=$BUILD/$table.stim" \
            "+expect=$BUILD/$table.expect" > "$log" 2>&1 \
            && grep -q "^syndrome_check_tb PASSED$" "$log"; then
        grep -E "^verdict latency|passed, " "$log"
        echo "table $table: PASSED"
    else
        grep -E "^FAIL|%Error|%Fatal|watchdog|Assertion" "$log" | head -n 20 || true
        tail -n 3 "$log"
        echo "table $table: FAILED"
        status=1
    fi
done

exit $status
