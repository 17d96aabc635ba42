# Synthesis with gatesyn

set out $::env(SYNTH_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, LVT first because the first library sets the units
foreach vt {LVT RVT SLVT} {
    read_liberty [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]]
}
read_liberty [lmap macro {fakeram_256x128 fakeram7_64x256 fakeram7_64x28} { file join $lib_dir $macro.lib }]

# Bar cells
# Flip-flops stay LVT, and DFFHQx4 has no scan twin. Scan flip-flops come in
# after the floorplan, and clock gates only where the RTL places them.
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
set_dont_use {DFFHQx4_* SDF* DFFL* DHL* DLL* DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL DFFASRHQNx1_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Keep registers as written
# The sign-off comparison with the RTL pairs registers by name, so constant,
# equal and complementary registers must not be merged.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {wrst_n frst_n}

# Keep the wrappers
# Synchronizers, clock gates and clock muxes keep their own cells, and the
# layout finds the synchronizer flip-flops by the instance paths listed below.
set wrappers {clock_mux clock_gate reset_sync sync_cell}
set_keep_hierarchy $wrappers

# Read the design
# SYNTH_PARAMETERS sets top parameters for size counts, as NAME=VALUE words
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach word $::env(SYNTH_PARAMETERS) { lappend parameters -parameter $word }
}
read_rtl -top $::env(SYNTH_TOP) -unit_per_file {*}$parameters {*}[lmap dir $::env(SYNTH_INCLUDES) { list -include $dir }] {*}$::env(SYNTH_FILES)
link_design

# List the synchronizer instances, whose flip-flops are never scanned
set list [open $out/synchronizers.txt w]
set found {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 1"] {
    set module [get_property $cell ref_name]
    if {[regexp {^(reset_sync|sync_cell)} $module -> kind]} {
        puts $list "$kind [get_full_name $cell]"
        dict incr found $kind
    }
}
close $list
foreach kind {reset_sync sync_cell} {
    if {![dict exists $found $kind]} { error "no instance of $kind found" }
    puts "$kind: [dict get $found $kind] instances"
}

# Synthesize
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
write_netlist -flat -noattr $out/$::env(SYNTH_TOP).v
