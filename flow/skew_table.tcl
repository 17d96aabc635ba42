# Skew schedule table

source flow/common.tcl

set stage $::env(SKEW_STAGE)
set plan ""
if {[info exists ::env(SKEW_PLAN)] && $::env(SKEW_PLAN) ne ""} {
    set plan $::env(SKEW_PLAN)
    if {![file readable $plan]} { error "cannot read the skew plan $plan" }
    source $plan
}
set table $build/$stage/skew_table[expr {$plan eq "" ? "" : "_[file rootname [file tail $plan]]"}].rst
file delete $table

# Open the stage at both corners
define_corners SS FF
foreach lib $slow_libs { read_liberty -corner SS $lib }
foreach lib $fast_libs { read_liberty -corner FF $lib }
if {![file readable $build/$stage/$design.odb]} { error "no database $build/$stage/$design.odb" }
read_db $build/$stage/$design.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $rc_script
set block [ord::get_db_block]

# Read the extracted wires of a routed stage, else estimate them
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    if {![file readable $build/$stage/$design.spef]} { error "routed stage $stage has no $build/$stage/$design.spef" }
    read_spef $build/$stage/$design.spef
    set wires "extracted wires"
} else {
    # Estimate as the tree stage does, so that its offsets are repeated
    set_wire_rc -clock -layer $clock_wire_layer
    set_routing_layers -signal $signal_layers -clock $clock_tree_layers
    set_extraction_rules_file $extraction_rules
    estimate_parasitics -placement
    set wires "wires estimated from the extraction rules"
}

# Early and late arrival of the rising wclk edge at a clock pin
proc arrival {pin scene} {
    sta::with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    set head "(wclk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no wclk arrival at [get_full_name $pin] at $scene"
    }
    list $early $late
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Sort the wclk clock pins into groups
# A pin belongs to the first group that matches it. The rest of the
# rising-edge flip-flops are the unscheduled registers.
set members {}
foreach {group definition} $skew_groups { dict set members $group {} }
dict set members unscheduled {}
foreach pin [all_registers -rise_clock wclk -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [$inst getMaster]
    set found ""
    foreach {group definition} $skew_groups {
        if {[dict get $definition kind] eq "macro"} {
            set hit [expr {[$master isBlock] && [matches [$master getName] [dict get $definition match]]}]
        } else {
            set hit [expr {[regexp {^(DFF|SDF)} [$master getName]] && [matches [string map {\\ {}} [$inst getName]] [dict get $definition match]]}]
        }
        if {$hit} {
            set found $group
            break
        }
    }
    if {$found eq "" && [regexp {^(DFF|SDF)} [$master getName]]} { set found unscheduled }
    if {$found ne ""} { dict lappend members $found $pin }
}
dict for {group pins} $members {
    if {![llength $pins]} { error "no wclk clock pin matches group $group" }
}

# Time every pin at both corners
# A pin's arrival is taken midway between early and late, which is its
# delay without the derates. An offset is the mean arrival of a group less
# that of the unscheduled registers.
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
set latest_ss 0.0
set latest_ff 0.0
foreach scene {SS FF} {
    dict for {group pins} $members {
        set mids {}
        foreach pin $pins {
            lassign [arrival $pin $scene] early late
            set time [expr {($early + $late) / 2}]
            lappend mids $time
            if {$scene eq "SS" && $time > $latest_ss} {
                set latest_ss $time
                set latest_pin [get_full_name $pin]
                set latest_group $group
            }
            if {$scene eq "FF" && $time > $latest_ff} { set latest_ff $time }
        }
        dict set mid $scene $group [mean $mids]
        dict set spread $scene $group [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}]
    }
}

# Judge the schedule
set failures {}
set rows {}
foreach {group definition} $skew_groups {
    set planned [dict get $definition offset]
    set offset_ss [expr {[dict get $mid SS $group] - [dict get $mid SS unscheduled]}]
    set offset_ff [expr {[dict get $mid FF $group] - [dict get $mid FF unscheduled]}]
    set result PASS
    if {abs($offset_ss - $planned) > $skew_plan_tolerance} {
        set result FAIL
        lappend failures [format "FAIL %s: offset %.1f ps at SS, more than %d ps from the plan of %d ps" \
            $group $offset_ss $skew_plan_tolerance $planned]
    }
    if {abs($offset_ss) > $skew_offset_limit} {
        set result FAIL
        lappend failures [format "FAIL %s: offset %.1f ps at SS, outside +-%d ps" $group $offset_ss $skew_offset_limit]
    }
    lappend rows [list $group [dict get $definition path] [llength [dict get $members $group]] $planned \
        [format %.1f $offset_ss] [format %.1f $offset_ff] [format %.1f [dict get $spread SS $group]] $result]
}
# Hold the tree stage to its own log
# The tree stage measures its groups on the same sinks as this table, so
# on that stage both must agree. A new session times every memory's clock
# pin 3 to 5 ps later than the tree stage's own session (3.1 to 4.6 ps on
# the nine hold-buffer memories of the 876.8 ps build, in either mode), far
# below the delay of a gate, which is the error that this guards against.
if {$stage eq "cts"} {
    set logged {}
    set file [open $build/cts/summary.txt]
    foreach line [split [read $file] \n] {
        if {[regexp {^offset_(\S+)_ss_ps (\S+)$} $line -> group value]} { dict set logged $group $value }
    }
    close $file
    foreach {group definition} $skew_groups {
        if {![dict exists $logged $group]} {
            lappend failures "FAIL $group: no offset in the tree stage's summary"
            continue
        }
        set offset_ss [expr {[dict get $mid SS $group] - [dict get $mid SS unscheduled]}]
        if {abs($offset_ss - [dict get $logged $group]) > 5.0} {
            lappend failures [format "FAIL %s: offset %.1f ps at SS, but the tree stage logged %.1f ps" \
                $group $offset_ss [dict get $logged $group]]
        }
    }
}
set skew_ss [dict get $spread SS unscheduled]
set skew_ff [dict get $spread FF unscheduled]
proc verdict {pass} { expr {$pass ? "PASS" : "FAIL"} }
set limits [list \
    [list "Unscheduled mean arrival" [format %.1f [dict get $mid SS unscheduled]] [format %.1f [dict get $mid FF unscheduled]] "" ""] \
    [list "Insertion at the latest sink" [format %.1f $latest_ss] [format %.1f $latest_ff] $insertion_limit \
        [verdict [expr {$latest_ss <= $insertion_limit}]]] \
    [list "Unscheduled skew" [format %.1f $skew_ss] [format %.1f $skew_ff] $unscheduled_skew_limit \
        [verdict [expr {$skew_ss <= $unscheduled_skew_limit && $skew_ff <= $unscheduled_skew_limit}]]]]
puts [format "latest wclk sink at SS: %s (%s), %.1f ps" $latest_pin $latest_group $latest_ss]
if {$latest_ss > $insertion_limit} {
    lappend failures [format "FAIL insertion: latest wclk sink at %.1f ps at SS, over %d ps" $latest_ss $insertion_limit]
}
foreach scene {SS FF} {
    if {[dict get $spread $scene unscheduled] > $unscheduled_skew_limit} {
        lappend failures [format "FAIL skew: unscheduled registers spread over %.1f ps at %s, over %d ps" \
            [dict get $spread $scene unscheduled] $scene $unscheduled_skew_limit]
    }
}

# Write the table
proc rst_table {headers rows} {
    set widths [lmap header $headers { string length $header }]
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set lines [list $rule [join [lmap width $widths header $headers { format %-*s $width $header }] "  "] $rule]
    foreach row $rows {
        lappend lines [string trimright [join [lmap width $widths cell $row { format %-*s $width $cell }] "  "]]
    }
    lappend lines $rule
    join $lines \n
}
set text [list \
    "Skew schedule at $stage, $wires, unscheduled wclk registers as reference ([llength [dict get $members unscheduled]] sinks). Times in ps." \
    "" \
    [rst_table {Group Path Sinks Plan "Offset, SS" "Offset, FF" "Spread, SS" Result} $rows] \
    "" \
    [rst_table {Item SS FF Limit Result} $limits]]
set file [open $table w]
puts $file [join $text \n]
close $file
puts [join $text \n]
puts "wrote $table"

foreach line $failures { puts $line }
if {[llength $failures]} {
    puts "skew table: FAIL"
    exit 1
}
puts "skew table: PASS"
