# Timing report of the final layout

source flow/common.tcl

set mode $::env(TIMING_MODE)
set corner $::env(SKEW_CORNER)
if {$mode ni {func shift}} { error "TIMING_MODE is '$mode', not func or shift" }
if {$corner ni {SS TT FF}} { error "SKEW_CORNER is '$corner', not SS, TT or FF" }
set sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]

# Find the inputs and clear this session's outputs
# The parasitics and the reports to compare with come from one sign-off
# run, the build's own unless TIMING_SIGNOFF names another.
set signoff $build/signoff_full
if {[info exists ::env(TIMING_SIGNOFF)] && $::env(TIMING_SIGNOFF) ne ""} { set signoff $::env(TIMING_SIGNOFF) }
set spef $signoff/parasitics/$corner.spef
set def $build/final/$design.def
foreach file [list $def $spef $sdc] {
    if {![file readable $file]} { error "cannot read $file" }
}
set out $build/timing_report
if {[info exists ::env(TIMING_OUT)] && $::env(TIMING_OUT) ne ""} { set out $::env(TIMING_OUT) }
set name ${mode}_$corner
file mkdir $out
foreach file [list $out/$name.txt $out/$name.rst $out/${name}_setup_paths.rst $out/${name}_hold_paths.rst \
    $out/${name}_setup_classes.rst $out/${name}_hold_classes.rst $out/${name}_memory_clocks.txt] {
    file delete $file
}
puts "timing report: $mode at $corner, wclk $::env(WCLK_PERIOD_PS) ps, sign-off run $signoff, $spef"

# Gather the corner's libraries
switch -- $corner {
    SS { set libs $slow_libs }
    FF { set libs $fast_libs }
    TT {
        set libs {}
        foreach vt {LVT RVT SLVT} {
            set families {}
            foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*]] {
                regsub {_nldm_.*$} [file tail $lib] {} family
                if {$family in $families} continue
                lappend families $family
                lappend libs $lib
            }
        }
        lappend libs {*}[lmap macro $macro_masters { file join $platform lib NLDM $macro.lib }]
    }
}

# Read the clock gates as the sign-off does
source flow/liberty_copies.tcl
set libs [clock_gate_copies $libs $out/liberty_$corner]

# Read the layout at one corner
foreach lib $libs { read_liberty $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $def
set ::clock_tree_built 1
source tools/timer_settings.tcl

# Read the parasitics ahead of the constraints
# The port budgets take their reference register from the clock arrivals
# at the moment the constraints are read. Read before the parasitics, they
# pick another register and move every port path by about 10 ps.
read_spef $spef
read_sdc $sdc

# Read the sign-off's worst slack of a check (ps)
# Its reports list the worst paths of each path group, in ns.
proc signoff_worst {report} {
    if {![file readable $report]} { error "cannot read the sign-off report $report" }
    set file [open $report]
    set slacks {}
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*(-?[0-9]+\.[0-9]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} { lappend slacks $slack }
    }
    close $file
    if {![llength $slacks]} { error "no slack line in $report" }
    expr {[tcl::mathfunc::min {*}$slacks] * 1000.0}
}

# A case may change the constraints
# TIMING_CASE names a Tcl file from tests/cases/timing_report, sourced
# here with the constraints read, which spoils what the report compares.
if {[info exists ::env(TIMING_CASE)] && $::env(TIMING_CASE) ne ""} {
    puts "timing report: case $::env(TIMING_CASE)"
    source $::env(TIMING_CASE)
}

proc by_slack {ends} {
    lsort -command {apply {{a b} { expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1} }}} $ends
}

# Keep what a path shows at once
# The timer can free a path when it searches again, so only its pins,
# launch clock and slack are kept.
proc path_facts {end} {
    set clock [get_property $end startpoint_clock]
    set capture_pin [get_property $end endpoint_clock_pin]
    dict create start [get_property $end startpoint] stop [get_property $end endpoint] \
        slack [get_property $end slack] bound [$end is_path_delay] \
        launch_clock [expr {$clock in {"" NULL} ? "" : [get_name $clock]}] \
        capture_pin [expr {$capture_pin eq "NULL" ? "" : $capture_pin}]
}

proc worst_path {side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $ends]} { return "" }
    path_facts [lindex [by_slack $ends] 0]
}

proc ps {value} { format %+.1f $value }

# Find the worst setup and hold slack
set worst {}
set worst_paths {}
foreach {check side} {setup max hold min} {
    set path [worst_path $side]
    if {$path eq ""} { error "no $check path found in $mode at $corner" }
    dict set worst $check [dict get $path slack]
    dict set worst_paths $check $path
}

# Compare with the sign-off
# The layout tool times the inputs of a gate that carry one signal as
# switching together, and the sign-off one by one. On the reset paths of
# shift mode that reads about 5 ps worse, so allow 10 ps.
# An output budget counts from a reference register's clock arrival. In a
# setup check the layout tool takes that register's early arrival and gives
# back the reconvergence credit of the clock path that it shares with the
# launch; the sign-off's timer takes the late arrival with no credit (run
# r14, func at TT at 964.5 ps, dec_soft[11]: +260.1 ps here, +277.1 ps
# there, over the same data path). Where this report's worst setup path
# ends at an output port, it may therefore read lower than the sign-off by
# up to the reference register's early-to-late spread at this corner, which
# bounds that difference; that spread is added to the 10 ps on the low side
# only. Hold is held to 10 ps either way, at outputs too, and so is setup
# above the sign-off.
set tolerance 10.0
set rows {}
set failures {}
foreach check {setup hold} {
    set theirs [signoff_worst $signoff/timing/$mode/$corner/$check.rpt]
    set path [dict get $worst_paths $check]
    set ours [dict get $path slack]
    set difference [expr {$ours - $theirs}]
    set stop [dict get $path stop]
    set below $tolerance
    set note ""
    if {$check eq "setup" && [$stop is_top_level_port] && [get_property $stop direction] eq "output" && [dict get $path capture_pin] ne ""} {
        set reference [dict get $path capture_pin]
        set spread [expr {[get_property $reference arrival_max_rise] - [get_property $reference arrival_min_rise]}]
        if {$spread < 0} { error "the reference register [get_full_name $reference] arrives early after its late arrival" }
        set below [expr {$tolerance + $spread}]
        set note [format "output %s, reference %s, spread %.1f ps" [get_full_name $stop] [get_full_name $reference] $spread]
        puts [format "timing report: worst %s path ends at %s: allowed %.1f ps below the sign-off" $check $note $below]
    }
    lappend rows [list $check [ps $ours] [ps $theirs] [ps $difference] [format %.1f $below] [format %.1f $tolerance]]
    if {$difference < -$below || $difference > $tolerance} {
        lappend failures [format "FAIL %s %s at %s: %.1f ps here, %.1f ps in the sign-off, outside -%.1f to +%.1f ps%s" \
            $check $mode $corner $ours $theirs $below $tolerance [expr {$note eq "" ? "" : " ($note)"}]]
    }
}

proc rst_table {headers rows} {
    set widths [lmap header $headers { string length $header }]
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set lines [list $rule [string trimright [join [lmap width $widths header $headers { format %-*s $width $header }] "  "]] $rule]
    foreach row $rows {
        lappend lines [string trimright [join [lmap width $widths cell $row { format %-*s $width $cell }] "  "]]
    }
    lappend lines $rule
    join $lines \n
}

proc write_file {path text} {
    set file [open $path w]
    puts $file $text
    close $file
    puts "wrote $path"
}

# Write the summary line and the comparison
set summary [format "%s %s wclk %s ps: setup %s ps hold %s ps" $mode $corner $::env(WCLK_PERIOD_PS) \
    [ps [dict get $worst setup]] [ps [dict get $worst hold]]]
write_file $out/$name.txt $summary
write_file $out/$name.rst [join [list \
    "Worst slack in $mode mode at $corner, against the sign-off's own reports. Times in ps. Below the sign-off, a worst setup path that ends at an output port is allowed its reference register's early-to-late clock spread beyond 10 ps; hold is allowed 10 ps either way." "" \
    [rst_table {Check Report Sign-off Difference "Allowed below" "Allowed above"} $rows]] \n]
puts [rst_table {Check Report Sign-off Difference "Allowed below" "Allowed above"} $rows]

proc finish {} {
    puts "timing report: $::summary"
    foreach line $::failures { puts $line }
    if {[llength $::failures]} {
        puts "timing report: FAIL"
        exit 1
    }
    puts "timing report: PASS"
    exit 0
}

# Pick the path tables of the session
# Setup paths are listed at SS and hold paths at FF, in the functional mode.
switch -- $mode,$corner {
    func,SS { lassign {setup max min} check side other }
    func,FF { lassign {hold min max} check side other }
    default finish
}

# Sort the registers by clock and skew group
# A wclk register belongs to the first of the settings' skew groups that
# matches it, a memory by its master and a flip-flop by its instance
# name, as in the skew schedule table; the other flip-flops are the
# unscheduled ones.
proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}
set domain {}
set clock_pin {}
set skew_group {}
set members {}
foreach clock {wclk fclk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [$pin instance]
        set inst_name [get_full_name $inst]
        dict set domain $inst_name $clock
        dict set clock_pin $inst_name $pin
        dict lappend members $clock $inst
        if {$clock ne "wclk"} continue
        set master [[sta::sta_to_db_inst $inst] getMaster]
        set found ""
        foreach {group definition} $skew_groups {
            if {[dict get $definition kind] eq "macro"} {
                set hit [expr {[$master isBlock] && [matches [$master getName] [dict get $definition match]]}]
            } else {
                set hit [expr {[regexp {^(DFF|SDF)} [$master getName]] && [matches $inst_name [dict get $definition match]]}]
            }
            if {$hit} {
                set found $group
                break
            }
        }
        if {$found eq "" && [regexp {^(DFF|SDF)} [$master getName]]} { set found unscheduled }
        if {$found eq ""} { error "wclk register $inst_name is neither in a skew group nor a flip-flop" }
        dict set skew_group $inst_name $found
        dict lappend members $found $inst
    }
}
foreach group [concat [dict keys $skew_groups] unscheduled wclk fclk] {
    if {![dict exists $members $group]} { error "no register found for $group" }
}

# Find the kit's clock gates
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {![llength $gates]} { error "no clock gate found" }
set gate_names [lmap gate $gates { get_full_name $gate }]

# Split off the gates that drive a memory's clock pin
set memory_gates {}
set memory_clock_pins {}
foreach gate $gates {
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]
            && [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
            lappend memory_gates $gate
            lappend memory_clock_pins $pin
        }
    }
}
if {![llength $memory_gates]} { error "no clock gate drives a memory" }
set memory_gate_names [lmap gate $memory_gates { get_full_name $gate }]
set register_gates [lmap gate $gates { if {[get_full_name $gate] in $memory_gate_names} continue; set gate }]

# Report the slew at each memory clock pin
set slews {}
foreach pin $memory_clock_pins {
    sta::with_output_to_variable text { report_slews $pin }
    if {![regexp {\^ [0-9.]+:([0-9.]+)} $text -> slew]} { error "no rising slew at [get_full_name $pin]" }
    lappend slews $slew
    puts [format "memory clock pin %s: rising slew %.1f ps" [get_full_name $pin] $slew]
}
set slew_line [format "memory clock pins: %d behind their own gates, rising slew %.1f to %.1f ps" \
    [llength $memory_clock_pins] [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews]]
puts $slew_line
write_file $out/${name}_memory_clocks.txt "$mode $corner $slew_line"

# Name the interfaces by the constraints' own port lists
set interfaces {
    rx_inputs "equalizer input" dec_outputs "decoder output" tap_outputs "taps/verdict output"
    cfg_inputs "fabric stream" cfg_outputs "fabric stream" resets reset
    scan_inputs "scan port" scan_outputs "scan port"
}
set port_class {}
set class_queries {}
foreach {list class} $interfaces {
    if {![info exists ::$list]} { error "$sdc sets no port list $list" }
    set ports [set ::$list]
    if {![llength $ports]} { error "the port list $list of $sdc is empty" }
    foreach port $ports { dict set port_class [get_full_name $port] $class }
    set direction [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
    dict lappend class_queries $class [list $direction $ports]
}

# Classify a path
# Port paths go by their interface, paths between the clocks are
# crossings, and wclk paths by the skew group of their capture register,
# else of their launch register. The class table has no rows for paths
# within a group, which fall under "into" it.
proc path_class {path} {
    set ends [list [dict get $path start] [dict get $path stop]]
    foreach pin $ends {
        if {[$pin is_top_level_port]} {
            set port [get_full_name $pin]
            if {![dict exists $::port_class $port]} { error "port $port is in no interface" }
            return [dict get $::port_class $port]
        }
    }
    lassign [lmap pin $ends { get_full_name [$pin instance] }] launch capture
    if {$capture in $::memory_gate_names} { return "memory clock gate enable" }
    if {$capture in $::gate_names} { return "clock gate enable" }
    foreach inst [list $launch $capture] {
        if {![dict exists $::domain $inst]} { error "$inst is no register of wclk or fclk" }
    }
    if {[dict get $::domain $launch] ne [dict get $::domain $capture]} { return crossing }
    if {[dict get $::domain $launch] eq "fclk"} { return "configuration path" }
    set into [dict get $::skew_group $capture]
    set from [dict get $::skew_group $launch]
    if {$into ne "unscheduled" && $into eq $from} { return "within $into" }
    if {$into ne "unscheduled"} { return "into $into" }
    if {$from ne "unscheduled"} { return "out of $from" }
    return "unscheduled wclk"
}

# Name a register by its instance, a memory or a port by its pin
proc point_name {pin} {
    if {[$pin is_top_level_port]} { return [get_full_name $pin] }
    set inst [$pin instance]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} { return [get_full_name $pin] }
    get_full_name $inst
}

# Clock arrival at the launch or capture end of a path (ps)
# An input port launches at the register that its budget refers to. A
# bound that ignores clock latency reads "ignored".
foreach clock {wclk fclk} {
    set reference [at_mean_arrival $clock]
    if {[lsearch -exact $reference -reference_pin] < 0} { error "the port budgets of $clock have no reference register" }
    dict set reference_pin $clock [lindex $reference end]
}
proc launch_arrival {path side} {
    if {[dict get $path bound]} { return ignored }
    set pin [dict get $path start]
    if {[$pin is_top_level_port]} {
        set register [dict get $::reference_pin [dict get $path launch_clock]]
    } else {
        set register [dict get $::clock_pin [get_full_name [$pin instance]]]
    }
    format %.1f [get_property $register arrival_${side}_rise]
}
proc capture_arrival {path side} {
    if {[dict get $path bound]} { return ignored }
    set register [dict get $path capture_pin]
    if {$register eq ""} { error "no capture clock pin on the path to [get_full_name [dict get $path stop]]" }
    format %.1f [get_property $register arrival_${side}_rise]
}

# Write the five worst paths to distinct endpoints
set paths {}
set seen {}
foreach end [by_slack [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1]] {
    set stop [get_full_name [get_property $end endpoint]]
    if {$stop in $seen} continue
    lappend seen $stop
    lappend paths [path_facts $end]
    if {[llength $paths] == 5} break
}
if {[llength $paths] < 5} { error "only [llength $paths] $check paths to distinct endpoints found" }
set rows {}
foreach path $paths {
    lappend rows [list [expr {[llength $rows] + 1}] [point_name [dict get $path start]] [point_name [dict get $path stop]] \
        [path_class $path] [launch_arrival $path $side] [capture_arrival $path $other] [ps [dict get $path slack]]]
}
set text [rst_table {# Start End Class Launch Capture Slack} $rows]
write_file $out/${name}_${check}_paths.rst [join [list \
    "Five worst $check paths in $mode mode at $corner, each to its own endpoint. Launch and capture are the clock's arrival at the registers, or for a port at the register that its budget refers to. Times in ps." "" \
    $text] \n]
puts $text

# Write the worst path of each class
foreach group [dict keys $skew_groups] {
    dict set class_queries "into $group" [list [list -to [dict get $members $group]]]
    dict set class_queries "out of $group" [list [list -from [dict get $members $group]]]
}
set unscheduled [dict get $members unscheduled]
dict set class_queries "unscheduled wclk" [list [list -from $unscheduled -to $unscheduled]]
set wclk_registers [dict get $members wclk]
set fclk_registers [dict get $members fclk]
dict set class_queries "configuration path" [list [list -from $fclk_registers -to $fclk_registers]]
dict set class_queries crossing [list [list -from $wclk_registers -to $fclk_registers] \
    [list -from $fclk_registers -to $wclk_registers]]
dict set class_queries "clock gate enable" [list [list -to $register_gates]]
dict set class_queries "memory clock gate enable" [list [list -to $memory_gates]]
set rows {}
set least ""
dict for {class queries} $class_queries {
    set found ""
    foreach query $queries {
        set path [worst_path $side {*}$query]
        if {$path ne "" && ($found eq "" || [dict get $path slack] < [dict get $found slack])} { set found $path }
    }
    if {$found eq ""} {
        if {$check eq "setup"} { error "no setup path in class $class" }
        lappend rows [list $class "no check" "" ""]
        continue
    }
    set slack [dict get $found slack]
    if {$least eq "" || $slack < $least} { set least $slack }
    lappend rows [list $class [ps $slack] [point_name [dict get $found start]] [point_name [dict get $found stop]]]
}
set rows [lsort -command {apply {{a b} {
    set x [lindex $a 1]
    set y [lindex $b 1]
    if {![string is double $x]} { return 1 }
    if {![string is double $y]} { return -1 }
    expr {$x < $y ? -1 : ($x > $y ? 1 : 0)}
}}} $rows]
if {abs($least - [dict get $worst $check]) > 0.05} {
    error [format "the worst %s path (%.1f ps) is in no class, whose least is %.1f ps" $check [dict get $worst $check] $least]
}
set text [rst_table {Class Slack Start End} $rows]
write_file $out/${name}_${check}_classes.rst [join [list \
    "Worst $check path of each skew group and interface in $mode mode at $corner. Slack in ps." "" \
    $text] \n]
puts $text

finish
