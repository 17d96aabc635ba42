#!/bin/sh
# Sequential equivalence of the hunter with release 2.0's hunter

set -e
[ $# -eq 1 ] || { echo "usage: tools/hunter_equivalence.sh OUT (with RTL_DIR, REFERENCE_COMMIT, SCORED_OFFSETS, THREADS, GATESYN, EQCHECK set)"; exit 1; }
out=$1
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
reference=${REFERENCE_COMMIT:-95365ad}
offsets=${SCORED_OFFSETS:-16}
threads=${THREADS:-4}
gatesyn=${GATESYN:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
seq_lib=$lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
test -f "$seq_lib" || { echo "hunter equivalence: FAIL: missing $seq_lib"; exit 1; }

# Work in the real folder, inputs one folder below
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/inputs" "$work/release"
mkdir -p "$work/inputs" "$work/release"

# Take release 2.0's hunter from its commit
for file in sync_hunter.sv hunt_scorer.sv clock_gate.sv; do
    git -C "$root" show "$reference:rtl/$file" > "$work/release/$file" \
        || { echo "hunter equivalence: FAIL: cannot read rtl/$file of commit $reference"; exit 1; }
done
echo "hunter equivalence: reference is the hunter of commit $(git -C "$root" rev-parse --short "$reference"), SCORED_OFFSETS $offsets"

# Write the reference as word-level cells
echo "hunter equivalence: reference from release 2.0's RTL"
(cd "$work" && $gatesyn ref --top sync_hunter -G SCORED_OFFSETS="$offsets" --lib "$seq_lib" \
    -o inputs/ref.v --findings inputs/ref.findings \
    release/sync_hunter.sv release/hunt_scorer.sv release/clock_gate.sv) > "$work/ref.log" 2>&1 \
    || { tail -n 20 "$work/ref.log"; echo "hunter equivalence: FAIL: no reference"; exit 1; }

# Synthesize the candidate hunter alone
echo "hunter equivalence: candidate synthesized from $rtl"
cat > "$work/synth.tcl" <<EOF
set_thread_count $threads
read_liberty [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_*.lib*]]
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* SDF* DFFL* DHL* DLL*}
set_register_policy keep
set_keep_hierarchy {clock_gate}
read_rtl -top sync_hunter -unit_per_file -parameter SCORED_OFFSETS=$offsets $rtl/sync_hunter.sv $rtl/hunt_scorer.sv $rtl/clock_gate.sv
link_design
synthesize
write_netlist -flat -noattr $work/inputs/net.v
EOF
(cd "$work" && $gatesyn synth.tcl) > "$work/synth.log" 2>&1 \
    || { tail -n 20 "$work/synth.log"; echo "hunter equivalence: FAIL: candidate synthesis failed"; exit 1; }

# Both from reset: free registers, since the candidate adds copies of the group register
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/net.v', 'inputs/ref.v.boxes']
verilog_design1_top: 'sync_hunter'
verilog_design2_top: 'sync_hunter'
liberty_files: [$(for lib in "$lib_dir"/asap7sc7p5t_*_LVT_SS_nldm_*.lib*; do printf "'%s', " "$lib"; done | sed 's/, $//')]
mode: reset
registers: free
clock: ['clk']
reset: {rst: 1}
reset_cycles: 2
unset_registers: coupled
golden_x: free
coarse_cells: true
report_json: report.json
log_file: eqcheck.log
EOF
echo "hunter equivalence: proving"
status=0
(cd "$work" && timeout 3600 $eqcheck --config job.yaml) > "$work/run.log" 2>&1 || status=$?
grep -E "Verdict|VERIFIED|EQUIVALENT|NOT" "$work/run.log" | tail -n 5 || true
if [ $status -ne 0 ]; then
    echo "hunter equivalence: FAIL (exit $status, see $work/run.log)"
    exit 1
fi
echo "hunter equivalence: PASS"
