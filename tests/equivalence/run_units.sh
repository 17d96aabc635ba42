#!/bin/sh
# Reworked units against release 2.0
set -eu

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
cd "$ROOT"
BUILD=${BUILD:-build}
REFERENCE=${REFERENCE:-95365ad}
EDIT=${EDIT:-}
UNITS=${UNITS:-"syndrome_check tap_engine"}
: "${UNIT_EQUIVALENCE:?run_units: UNIT_EQUIVALENCE is not set (make unit-equivalence sets it)}"
OUT=$BUILD/unit_equivalence

# Sources of each unit, the top's below
unit_files() {
    case $1 in
        syndrome_check) echo "ldpc_matrix_pkg.sv clock_gate.sv syndrome_csa.sv syndrome_rotate.sv syndrome_count.sv syndrome_check.sv" ;;
        tap_engine)     echo "clock_gate.sv tap_engine.sv" ;;
        *) echo "run_units: unknown unit $1" >&2; exit 2 ;;
    esac
}

# Take the reference sources from the release commit
mkdir -p "$OUT"
rm -rf "$OUT/reference" "$OUT/candidate"
mkdir -p "$OUT/reference" "$OUT/candidate"
for unit in $UNITS; do
    for file in $(unit_files "$unit"); do
        git show "$REFERENCE:rtl/$file" > "$OUT/reference/$file"
        cp "rtl/$file" "$OUT/candidate/$file"
    done
done
echo "run_units: reference sources of $REFERENCE in $OUT/reference"

# Spoil the candidate copy where EDIT names a sed script with a "# file:" line
if [ -n "$EDIT" ]; then
    target=$(sed -n 's/^# file: //p' "$EDIT")
    test -f "$OUT/candidate/$target" || { echo "run_units: $EDIT names no copied file ($target)" >&2; exit 2; }
    sed -i -f "$EDIT" "$OUT/candidate/$target"
    if cmp -s "rtl/$target" "$OUT/candidate/$target"; then
        echo "run_units: $EDIT changes nothing in $target" >&2
        exit 2
    fi
    echo "run_units: candidate $target spoiled by $EDIT"
fi

# Check each unit
status=0
for unit in $UNITS; do
    if $UNIT_EQUIVALENCE "$unit" "$OUT/$unit" "$OUT/reference" "$OUT/candidate" $(unit_files "$unit"); then
        echo "run_units: $unit PASS"
    else
        echo "run_units: $unit FAIL"
        status=1
    fi
done

if [ $status -eq 0 ]; then echo "run_units: PASS"; else echo "run_units: FAIL"; fi
exit $status
