# Slews at the hold buffer's test enables

# The stage is read in a timer session of its own, at SS in the functional
# mode, from its netlist and SPEF: the placement's estimate or the routed
# extraction. The layout tool's own delay calculation reads these long nets
# far too low, so the figures come from the timer.
set build $::env(BUILD_DIR)
set stage $::env(SLEW_STAGE)
set platform $::env(FLOW_HOME)/platforms/asap7
set design fsync

set libs {}
foreach vt {LVT RVT SLVT} {
    set families {}
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
        regsub {_nldm_.*$} [file tail $lib] {} family
        if {$family in $families} continue
        lappend families $family
        lappend libs $lib
    }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_64x28} { lappend libs $platform/lib/NLDM/$macro.lib }
foreach lib $libs { read_liberty $lib }
read_verilog $build/$stage/$design.v
link_design $design
read_spef $build/$stage/$design.spef
read_sdc $::env(FUNC_SDC)

proc driver_of {pin} {
    set net [get_nets -of_objects $pin]
    foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] eq "output"} { return [get_full_name $other] }
    }
    foreach port [get_ports -quiet -of_objects $net] { return [get_full_name $port] }
    return "none"
}

proc pin_named {cell name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $name} { return $pin }
    }
    error "[get_full_name $cell] has no pin $name"
}

# Find the hold buffer's clock gates
set rows {}
foreach cell [get_cells -quiet u_hold*u_icg] {
    if {![string match ICG* [get_property $cell ref_name]]} continue
    set pin [pin_named $cell SE]
    lappend rows [list [get_full_name $pin] "test enable" [driver_of $pin] [get_property $pin slew_max]]
}
if {[llength $rows] != 30} { error "found [llength $rows] hold-buffer clock gates, not 30" }
set enables [llength $rows]

# Add the inputs of the channel buffers and their repeaters
set channels [get_cells -quiet test_mode_channel_*]
set repeaters [get_cells -quiet test_mode_feed_*]
foreach cell $channels {
    set pin [pin_named $cell A]
    lappend rows [list [get_full_name $pin] "buffer input" [driver_of $pin] [get_property $pin slew_max]]
}
foreach cell $repeaters {
    set pin [pin_named $cell A]
    lappend rows [list [get_full_name $pin] "repeater input" [driver_of $pin] [get_property $pin slew_max]]
}
puts "test mode slews: $stage: $enables test enables, [llength $channels] channel buffers, [llength $repeaters] repeaters"

# Find every other clock gate's test enable, by unit
# test_mode reaches the SE pin of every clock gate in the block; outside the
# hold buffer the placer alone buffers it, so each unit's branch is given
# with its worst pin.
set branches {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    set name [get_full_name $cell]
    if {[string match u_hold*u_icg $name]} continue
    set pin [pin_named $cell SE]
    set unit [expr {[regexp {^(u_[A-Za-z0-9_]+)[.]} $name -> found] ? $found : "top"}]
    set slew [get_property $pin slew_max]
    if {![dict exists $branches $unit]} { dict set branches $unit [list 0 0.0 ""] }
    lassign [dict get $branches $unit] count unit_worst unit_pin
    incr count
    if {$slew > $unit_worst} {
        set unit_worst $slew
        set unit_pin [get_full_name $pin]
    }
    dict set branches $unit [list $count $unit_worst $unit_pin]
}
if {![dict size $branches]} { error "found no clock gate outside the hold buffer" }

# Worst slew of the block
sta::redirect_string_begin
report_check_types -max_slew
set text [sta::redirect_string_end]
if {![regexp -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> worst_pin limit worst_slew slack]} {
    error "no worst slew in the timer's report:\n$text"
}

# Write the table
set worst {}
foreach row $rows {
    lassign $row pin role driver slew
    if {![dict exists $worst $role] || $slew > [lindex [dict get $worst $role] 1]} { dict set worst $role [list $pin $slew] }
}
set table [open $build/$stage/test_mode_slews.rst w]
set rule [string repeat = 64]
set column [string repeat = 14]
puts $table "Slews at SS (ps), timer on the $stage netlist and SPEF\n"
puts $table "$rule  $column  $rule  ====="
puts $table [format "%-64s  %-14s  %-64s  %5s" Pin Role Driver Slew]
puts $table "$rule  $column  $rule  ====="
foreach row [lsort -index 0 $rows] {
    lassign $row pin role driver slew
    puts $table [format "%-64s  %-14s  %-64s  %5.1f" $pin $role $driver $slew]
}
puts $table "$rule  $column  $rule  =====\n"
dict for {role entry} $worst {
    puts $table [format "Worst at a %s: %.1f ps at %s" $role [lindex $entry 1] [lindex $entry 0]]
    puts [format "test mode slews: %s: worst at a %s %.1f ps at %s" $stage $role [lindex $entry 1] [lindex $entry 0]]
}
puts $table "\nTest enables of the other clock gates, by unit, at SS (ps)\n"
puts $table "==============  =====  =====  $rule"
puts $table [format "%-14s  %5s  %5s  %-64s" Unit Gates Worst "Worst pin"]
puts $table "==============  =====  =====  $rule"
dict for {unit entry} $branches {
    lassign $entry count unit_worst unit_pin
    puts $table [format "%-14s  %5d  %5.1f  %-64s" $unit $count $unit_worst $unit_pin]
    puts [format "test mode slews: %s: %s test enables, %d gates, worst %.1f ps at %s" $stage $unit $count $unit_worst $unit_pin]
}
puts $table "==============  =====  =====  $rule\n"
puts $table [format "Worst of the block: %.1f ps at %s (limit %.0f ps)" $worst_slew $worst_pin $limit]
puts [format "test mode slews: %s: worst of the block %.1f ps at %s (limit %.0f ps)" $stage $worst_slew $worst_pin $limit]
close $table
