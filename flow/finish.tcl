# Fill, checks and views of a routed stage

source flow/common.tcl

# The base stage fills the routed layout, and the final stage checks the
# filled layout again and writes the release's views. The ECO branch's
# final stage names the change stage that it finishes.
set stage $::env(FINISH_STAGE)
if {[info exists ::env(FINISH_SOURCE)]} {
    set source $::env(FINISH_SOURCE)
} else {
    set source [dict get {base route final base} $stage]
}

# Open the stage before at both corners, in both modes
define_corners SS FF
foreach lib $slow_libs { read_liberty -corner SS $lib }
foreach lib $fast_libs { read_liberty -corner FF $lib }
read_db $build/$source/$design.odb
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
set_mode shift
define_scene shift_SS -mode shift -liberty $slow_libs
define_scene shift_FF -mode shift -liberty $fast_libs
read_sdc -mode shift $shift_sdc
set_mode func
source $rc_script
set block [ord::get_db_block]

# Worst slack of one scene
proc scene_slack {scene side} {
    set paths [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "no timed path in scene $scene" }
    get_property [lindex $paths 0] slack
}

file mkdir $build/$stage

# Fill every row
# Plain fillers only: decap cells put in after routing can break spacing to
# the wires.
if {$stage eq "base"} {
    filler_placement -prefix FILLER_ $filler_cells
    global_connect
}
check_placement -verbose

# Router's own rule check
drt::check_drc -output_file $build/$stage/drc.rpt -marker_name ${stage}_check
set category [$block findMarkerCategory ${stage}_check]
if {$category eq "NULL"} { error "the rule check left no markers to count" }
set markers [$category getMarkerCount]
if {$markers == 0 && [file size $build/$stage/drc.rpt] > 0} { error "the rule check wrote $build/$stage/drc.rpt but stored no marker" }
puts "router rule check: $markers violations"
set antennas [check_antennas -report_file $build/$stage/antenna.rpt]
puts "antenna violations: $antennas"

# Rows must be full
set rows_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set rows_area [expr {$rows_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set row_cells 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { set row_cells [expr {$row_cells + [master_area [$inst getMaster]]}] }
}
set row_fill [expr {100 * $row_cells / $rows_area}]
puts [format "rows %.2f%% full" $row_fill]

if {$markers || $antennas || $row_fill < 99.999} {
    write_db $build/$stage/failed.odb
    error [format "the routed design has %d rule violations and %d antenna violations, and its rows are %.3f%% full" \
        $markers $antennas $row_fill]
}

# Write the views
# The database and DEF go out before extraction, which drops the router's
# patches.
save_stage $stage
write_def $build/$stage/$design.def
write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $build/$stage/$design.v

# Extract and time at both corners
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/$stage/$design.spef
read_spef $build/$stage/$design.spef
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded > $build/$stage/setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded > $build/$stage/hold.rpt
report_checks -path_delay max -scenes shift_SS -group_path_count 5 -format full_clock_expanded > $build/$stage/shift_setup.rpt
report_checks -path_delay min -scenes shift_FF -group_path_count 5 -format full_clock_expanded > $build/$stage/shift_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_wire_length -summary

# Count cells by kind
# Hold repair names its buffers hold and a number.
set counts {slvt 0 hold 0 spare 0}
set areas {hold 0.0 spare 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {$name eq $tap_cell} {
        set kind tap
    } elseif {$name in $filler_cells} {
        set kind filler
    } else {
        set kind cell
        if {[string match *_ASAP7_75t_SL $name]} { dict incr counts slvt }
        if {[string match spare_* [$inst getName]]} {
            dict incr counts spare
            dict set areas spare [expr {([dict exists $areas spare] ? [dict get $areas spare] : 0.0) + [master_area $master]}]
        }
        if {[regexp {^hold\d+$} [$inst getName]]} {
            dict incr counts hold
            dict set areas hold [expr {([dict exists $areas hold] ? [dict get $areas hold] : 0.0) + [master_area $master]}]
        }
    }
    dict incr counts $kind
    dict set areas $kind [expr {([dict exists $areas $kind] ? [dict get $areas $kind] : 0.0) + [master_area $master]}]
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set lines [list "# Routed design ($stage) with extracted wires; setup at SS, hold at FF; tns over both modes" \
    [format "wns_ps %.1f" [scene_slack SS max]] \
    [format "hold_wns_ps %.1f" [scene_slack FF min]] \
    [format "shift_wns_ps %.1f" [scene_slack shift_SS max]] \
    [format "shift_hold_wns_ps %.1f" [scene_slack shift_FF min]] \
    [format "tns_all_ps %.1f" [sta::total_negative_slack -max]] \
    [format "hold_tns_all_ps %.1f" [sta::total_negative_slack -min]] \
    [format "router_violations %d" $markers] \
    [format "antenna_violations %d" $antennas] \
    [format "cells %d" [dict get $counts cell]] \
    [format "cell_area_um2 %.1f" [dict get $areas cell]] \
    [format "slvt_pct %.2f" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cell]}]] \
    [format "hold_buffers %d" [dict get $counts hold]] \
    [format "hold_buffer_area_um2 %.1f" [dict get $areas hold]] \
    [format "hold_buffer_share_pct %.2f" [expr {100 * [dict get $areas hold] / [dict get $areas cell]}]] \
    [format "spare_cells %d" [dict get $counts spare]] \
    [format "spare_area_um2 %.1f" [dict get $areas spare]] \
    [format "fillers %d" [dict get $counts filler]] \
    [format "row_fill_pct %.3f" $row_fill] \
    [format "utilization_pct %.2f" [expr {100 * ([dict get $areas cell] + [dict get $areas tap] + [dict get $areas macro]) / $core_area}]]]
set summary [open $build/$stage/summary.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
