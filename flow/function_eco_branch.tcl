# Clock branch of RESTORE_CFG's registers

source flow/common.tcl

set stage $::env(SKEW_STAGE)
set out $build/paths
file mkdir $out
file delete $out/branch_$stage.rst

# Open the stage at both corners with its extracted wires
define_corners SS FF
foreach lib $slow_libs { read_liberty -corner SS $lib }
foreach lib $fast_libs { read_liberty -corner FF $lib }
foreach file [list $build/$stage/$design.odb $build/$stage/$design.spef] {
    if {![file readable $file]} { error "cannot read $file" }
}
read_db $build/$stage/$design.odb
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $build/$stage/$design.spef

# Arrival of the rising wclk edge, midway between early and late
proc arrival {pin scene} {
    sta::with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    set head "(wclk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no wclk arrival at [get_full_name $pin] at $scene"
    }
    expr {($early + $late) / 2.0}
}

# Every clock pin on the net of look_back[5]
set net [get_nets -of_objects [get_pins {u_cfgr.look_back[5]$_SDFF_PP0_/CLK}]]
set sinks {}
foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "input"} { lappend sinks $pin }
}
puts "branch: [get_full_name $net], [llength $sinks] sinks on $stage"
set rows {}
foreach scene {SS FF} {
    set values [lmap pin $sinks { arrival $pin $scene }]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    lappend rows [format "%-5s  %5d  %8.1f  %8.1f  %6.1f" $scene [llength $sinks] $low $high [expr {$high - $low}]]
    puts [format "branch: %s: earliest %.1f ps, latest %.1f ps, skew %.1f ps" $scene $low $high [expr {$high - $low}]]
}
set file [open $out/branch_$stage.rst w]
puts $file "RESTORE_CFG's clock branch ([get_full_name $net]) on $stage (ps)"
puts $file ""
puts $file "=====  =====  ========  ========  ======"
puts $file "Scene  Sinks  Earliest  Latest    Skew"
puts $file "=====  =====  ========  ========  ======"
puts $file [join $rows \n]
puts $file "=====  =====  ========  ========  ======"
close $file
puts "branch: PASS"
