# Paths of the change of function

source flow/common.tcl

set mode $::env(TIMING_MODE)
set corner $::env(SKEW_CORNER)
if {$mode ni {func shift}} { error "TIMING_MODE is '$mode', not func or shift" }
if {$corner ni {SS FF}} { error "SKEW_CORNER is '$corner', not SS or FF" }
set sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set spef $build/signoff_full/parasitics/$corner.spef
set def $build/final/$design.def
foreach file [list $def $spef $sdc] {
    if {![file readable $file]} { error "cannot read $file" }
}
set out $build/paths
set name ${mode}_$corner
file mkdir $out
file delete $out/$name.rst
puts "change paths: $mode at $corner, $spef"

# Read the layout at one corner, with the clock gates as the sign-off reads them
source flow/liberty_copies.tcl
set libs [clock_gate_copies [expr {$corner eq "SS" ? $slow_libs : $fast_libs}] $out/liberty_$corner]
foreach lib $libs { read_liberty $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $def
set ::clock_tree_built 1
source tools/timer_settings.tcl
read_spef $spef
read_sdc $sdc

# Find the new flip-flop by its output net
set prefix eco_function_
set flop_net [get_nets ${prefix}loss_hold_n]
set flop ""
foreach pin [get_pins -of_objects $flop_net] {
    if {[get_property $pin direction] eq "output"} { set flop [get_property $pin full_name] }
}
if {$flop eq ""} { error "no driver of ${prefix}loss_hold_n" }
set flop [file dirname $flop]
puts "change paths: LOSS_HOLD is $flop"

# Worst path of each group
# Each group must find a timed path: one that finds none fails the report.
set side [expr {$corner eq "SS" ? "max" : "min"}]
set groups [list \
    "LOSS_HOLD next state" [list -to [get_pins $flop/D]] \
    "out of LOSS_HOLD" [list -from [get_pins $flop/CLK]] \
    "gated restore trigger" [list -through [get_pins _097098_/Y]] \
    "read path of bit 14" [list -through [get_nets ${prefix}read_data_14]] \
    "ID bit 0" [list -through [get_nets ${prefix}frame_len_0_read]] \
    "ID bit 1" [list -through [get_nets ${prefix}read_data_1]]]
if {$mode eq "shift"} {
    set groups [list "LOSS_HOLD scan in" [list -to [get_pins $flop/SI]] \
        "LOSS_HOLD scan out" [list -from [get_pins $flop/CLK] -through [get_nets ${prefix}loss_hold_n]]]
}
set rows {}
set failed 0
foreach {group selection} $groups {
    set paths [find_timing_paths {*}$selection -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts "FAIL $group: no timed path"
        incr failed
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    lappend rows [list $group $start $end [format %.1f [expr {$slack * 1.0}]]]
    puts [format "change paths: %s: %.1f ps, %s to %s" $group $slack $start $end]
}

# Table
set width_group 24
set width_pin 60
set rule "[string repeat = $width_group]  [string repeat = $width_pin]  [string repeat = $width_pin]  ========"
set file [open $out/$name.rst w]
puts $file "[expr {$side eq "max" ? "Setup" : "Hold"}] slack of the changed paths, $mode at $corner (ps)"
puts $file ""
puts $file $rule
puts $file [format "%-${width_group}s  %-${width_pin}s  %-${width_pin}s  %s" Path Start End Slack]
puts $file $rule
foreach row $rows {
    lassign $row group start end slack
    puts $file [format "%-${width_group}s  %-${width_pin}s  %-${width_pin}s  %s" $group $start $end $slack]
}
puts $file $rule
close $file
if {$failed} { error "$failed groups found no timed path" }
puts "change paths: PASS"
