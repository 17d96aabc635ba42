# Slews of a metal-only change

# Each stage is read in a timer session of its own, at SS in the functional
# mode, from its netlist and SPEF. The layout tool's own delay calculation
# read the test enables' long branches about five times below the timer's
# and the sign-off's, so the report uses the timer.
set build $::env(BUILD_DIR)
set stage $::env(ECO_REPORT_STAGE)
set change_dir $build/eco_electrical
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

proc escaped {name} { string map {[ \\[ ] \\]} $name }

# Read the pins of the change
set file [open $change_dir/pins.tsv]
gets $file header
set rows {}
while {[gets $file line] >= 0} { lappend rows [split $line \t] }
close $file

# Worst slew of the block
sta::redirect_string_begin
report_check_types -max_slew
set text [sta::redirect_string_end]
if {![regexp -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> worst_pin limit worst_slew slack]} {
    error "no worst slew in the timer's report:\n$text"
}
puts [format "eco report: %s: worst slew %.1f ps at %s (limit %.0f ps)" $stage $worst_slew $worst_pin $limit]

# Slew at each pin, where the stage has it
set out [open $change_dir/slews_$stage.tsv w]
puts $out "pin\tslew_ps"
puts $out "worst:$worst_pin\t$worst_slew"
foreach row $rows {
    lassign $row pin role change
    set found [get_pins -quiet [escaped $pin]]
    if {![llength $found]} {
        if {$stage eq "eco_start" && $role eq "spare input"} continue
        error "pin $pin of $change is not in the $stage netlist"
    }
    set slew [get_property $found slew_max]
    puts $out [format "%s\t%.1f" $pin $slew]
}
close $out

# Compare with the start
if {$stage ne "eco_final"} exit
set before {}
set file [open $change_dir/slews_eco_start.tsv]
gets $file header
while {[gets $file line] >= 0} { dict set before {*}[split $line \t] }
close $file
set after {}
set file [open $change_dir/slews_eco_final.tsv]
gets $file header
while {[gets $file line] >= 0} { dict set after {*}[split $line \t] }
close $file

set table [open $change_dir/slews.rst w]
set rule [string repeat = 64]
puts $table "Slews at SS (ps), timer on each stage's netlist and SPEF\n"
puts $table "$rule  ===========  =====  ====="
puts $table [format "%-64s  %-11s  %5s  %5s" Pin Role Start Final]
puts $table "$rule  ===========  =====  ====="
foreach row $rows {
    lassign $row pin role change
    set start_slew [expr {[dict exists $before $pin] ? [dict get $before $pin] : "--"}]
    puts $table [format "%-64s  %-11s  %5s  %5s" $pin $role $start_slew [dict get $after $pin]]
}
puts $table "$rule  ===========  =====  ====="
foreach name {start final} values [list $before $after] {
    dict for {key value} $values {
        if {[string match worst:* $key]} { puts $table [format "\nWorst slew of the %s: %.1f ps at %s" $name $value [string range $key 6 end]] }
    }
}
close $table
puts "eco report: table in $change_dir/slews.rst"
