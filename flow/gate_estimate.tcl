# Memory clock gates on a 1.0 tree

# Each memory's leaf buffer is replaced by a gate of its own on the same
# net, on the clock tree stage of a release without gates, and the arrivals
# and hold into the memories are read before and after. Wires are
# estimated from the extraction rules, as the tree stage sets its schedule.

source flow/common.tcl

define_corners SS FF
foreach lib $slow_libs { read_liberty -corner SS $lib }
foreach lib $fast_libs { read_liberty -corner FF $lib }
read_db $build/cts/$design.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $rc_script
set_extraction_rules_file $extraction_rules
estimate_parasitics -placement
set block [ord::get_db_block]
set db [ord::get_db]
set gate_cell ICGx8DC_ASAP7_75t_L

proc arrival {pin scene} {
    sta::with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    set head "(wclk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no wclk arrival at [get_full_name $pin] at $scene"
    }
    expr {($early + $late) / 2.0}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Memory clock pins and the other rising-edge registers
set memory_pins {}
set register_pins {}
foreach pin [all_registers -rise_clock wclk -edge_triggered -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock]} {
        lappend memory_pins $pin
    } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
        lappend register_pins $pin
    }
}
puts "[llength $memory_pins] memory clock pins, [llength $register_pins] registers"

# Report arrivals and hold into the memories
proc report_state {label} {
    foreach scene {SS FF} {
        set mean [mean [lmap pin $::register_pins { arrival $pin $scene }]]
        set latest 0.0
        foreach pin [concat $::register_pins $::memory_pins] { set latest [expr {max($latest, [arrival $pin $scene])}] }
        set memories [lmap pin $::memory_pins { arrival $pin $scene }]
        puts [format "%s %s: register mean %.1f ps, latest sink %.1f ps, memories %.1f to %.1f ps (offsets %+.1f to %+.1f ps)" \
            $label $scene $mean $latest [tcl::mathfunc::min {*}$memories] [tcl::mathfunc::max {*}$memories] \
            [expr {[tcl::mathfunc::min {*}$memories] - $mean}] [expr {[tcl::mathfunc::max {*}$memories] - $mean}]]
    }
    set memory_insts [lmap pin $::memory_pins { get_cells -of_objects $pin }]
    set paths [find_timing_paths -scenes FF -path_delay min -to [get_pins -of_objects $memory_insts -filter "direction == input"] -group_path_count 1 -sort_by_slack]
    puts [format "%s FF: worst hold into the memories %.1f ps" $label [get_property [lindex $paths 0] slack]]
    foreach pin $::memory_pins {
        puts [format "  %s: SS %.1f ps, FF %.1f ps" [get_full_name $pin] [arrival $pin SS] [arrival $pin FF]]
    }
}
report_state before

# Put a gate in place of each leaf
# The gate stands at the memory's clock pin on the leaf's input net, with
# the memory's own enable, and the leaf goes once it drives nothing.
set test_net [[$block findBTerm test_mode] getNet]
set leaves {}
foreach pin $memory_pins {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set leaf_net [$iterm getNet]
    set leaf ""
    foreach other [$leaf_net getITerms] {
        if {[$other isOutputSignal]} { set leaf [$other getInst] }
    }
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} { error "no leaf buffer drives [get_full_name $pin]" }
    dict set leaves [$leaf getName] $leaf
    $leaf setDoNotTouch 0
    lassign [$iterm getAvgXY] found x y
    set gate [odb::dbInst_create $block [$db findMaster $gate_cell] "[$inst getName]_gate"]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set gated [odb::dbNet_create $block "[$inst getName]_gate_net"]
    $gated setSigType CLOCK
    $iterm disconnect
    $iterm connect $gated
    [$gate findITerm GCLK] connect $gated
    [$gate findITerm CLK] connect [[$leaf findITerm A] getNet]
    [$gate findITerm ENA] connect [[$inst findITerm ce_in] getNet]
    [$gate findITerm SE] connect $test_net
}
dict for {name leaf} $leaves {
    $leaf setDoNotTouch 0
    [$leaf findITerm A] disconnect
    set net [[$leaf findITerm Y] getNet]
    [$leaf findITerm Y] disconnect
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
}
puts "[dict size $leaves] leaf buffers replaced by [llength $memory_pins] gates"
detailed_placement
estimate_parasitics -placement
report_state after
report_checks -scenes SS -path_delay max -through [get_pins *_gate/ENA] -format full_clock_expanded -digits 1
report_checks -scenes FF -path_delay min -through [get_pins *_gate/ENA] -format full_clock_expanded -digits 1

# Slew at each memory clock pin, fast and slow corner
foreach pin $memory_pins { report_slews $pin }
