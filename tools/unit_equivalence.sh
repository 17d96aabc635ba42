#!/bin/sh
# Sequential equivalence of one unit against an older copy of its sources

set -e
[ $# -ge 4 ] || { echo "usage: tools/unit_equivalence.sh TOP OUT GOLDEN_DIR CANDIDATE_DIR FILE... (with FLOW_HOME, THREADS, GATESYN, EQCHECK set)"; exit 2; }
top=$1
out=$2
golden_dir=$3
candidate_dir=$4
shift 4
files="$*"

# Work in the real folder
# eqcheck refuses paths through symbolic links and inputs in its own folder.
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/inputs"
mkdir -p "$work/inputs"

# Libraries of the slow corner
libs=""
for vt in LVT RVT SLVT; do
    for lib in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*; do libs="$libs $lib"; done
done
lib_flags=$(for lib in $libs; do printf ' --lib %s' "$lib"; done)

# Write the golden as a reference and synthesize the candidate
# eqcheck reads the candidate only as a netlist of library cells, so the
# candidate's sources are synthesized with their registers kept as written.
golden_sources=$(for file in $files; do printf ' %s/%s' "$golden_dir" "$file"; done)
candidate_sources=$(for file in $files; do printf ' %s/%s' "$candidate_dir" "$file"; done)
echo "unit equivalence: $top, reference from $golden_dir"
$GATESYN ref --top "$top" $lib_flags --findings "$work/inputs/golden.findings" \
    -o "$work/inputs/golden.v" $golden_sources > "$work/golden.log" 2>&1 \
    || { tail -n 20 "$work/golden.log"; exit 1; }
echo "unit equivalence: $top, netlist from $candidate_dir"
$GATESYN --top "$top" $lib_flags --registers keep --keep clock_gate --threads "$THREADS" \
    --stages "$work/inputs/stages" -o "$work/inputs/candidate.v" $candidate_sources > "$work/candidate.log" 2>&1 \
    || { tail -n 20 "$work/candidate.log"; exit 1; }

# An x in the golden may take any value in the candidate
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/inputs/golden.findings"; then golden_x=dont_care; fi

# Write the job
# Registers are free, so that a copied register needs no partner, and both
# designs are compared from the cycle after a reset held for two clocks.
{
    echo "input_paths:"
    echo "  - ['inputs/golden.v', 'inputs/golden.v.boxes']"
    echo "  - ['inputs/candidate.v', 'inputs/golden.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ["
    first=1
    for lib in $libs; do
        if [ $first = 1 ]; then first=0; else printf ", "; fi
        printf "'%s'" "$lib"
    done
    echo "]"
    echo "registers: free"
    echo "mode: reset"
    echo "reset: {rst: 1}"
    echo "reset_cycles: 2"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "constants: {test_mode: 0}"
    echo "hints: ['inputs/stages']"
    echo "budget_wall_s: 1800"
    echo "threads: $THREADS"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# Run it; only exit 0 is a pass
cd "$work"
status=0
nice $EQCHECK --config job.yaml > run.log 2>&1 || status=$?
tail -n 1 run.log
if [ $status -ne 0 ]; then
    echo "unit equivalence: $top FAIL (eqcheck exit $status, see $out/run.log)"
    exit 1
fi
echo "unit equivalence: $top PASS"
