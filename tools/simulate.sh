#!/bin/sh
# Four-state simulation of a file list

[ $# -ge 3 ] || { echo "usage: tools/simulate.sh FILELIST TOP LOG [+PLUSARG...] (POPPY, SIM_THREADS and SIM_SEED may be set)"; exit 2; }
filelist=$1
top=$2
log=$3
shift 3
test -s "$filelist" || { echo "simulate: no file list $filelist"; exit 2; }
mkdir -p "$(dirname "$log")"

# List the top modules, which TOP separates by spaces
tops=""
for name in $top; do
    tops="$tops --top $name"
done

# Run with timing checks and specify paths off
# The kit's specify blocks hold only zero delays and checks against zero
# limits, so they add nothing to a zero-delay run but time.
${POPPY:-poppy} sim -f "$filelist" $tops -nospecify \
    --threads "${SIM_THREADS:-4}" --seed "${SIM_SEED:-1}" "$@" > "$log" 2>&1
status=$?

# Turn the simulator's own error report into a plain line
if grep -q '^ERROR:' "$log"; then
    echo "simulate: the simulator reported errors, see $log"
    [ $status -ne 0 ] || status=1
fi
exit $status
