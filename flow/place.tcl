# Placement with timing repair

source flow/common.tcl
open_stage spares
set block [ord::get_db_block]
set db [ord::get_db]

set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer test_mode for each hold-buffer channel
# The hold buffer's clock gates take test_mode on SE, and the placer's
# branches to them ran across the memory row, so their far ends reached
# the worst slew of the block once routed. Each channel gets a buffer of
# its own for the gates that stand in it. The tree stage moves every data
# gate to the centre of its registers and every memory gate to its
# memory's clock pin, so gates are grouped by those places and not by
# where the placer put them.
# Rows from north to south, each from west to east
set hold_rams [lsort -command {apply {{a b} {
        set rows [expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}]
        expr {$rows != 0 ? $rows : [[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} \
    [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue; set inst }]]
if {![llength $hold_rams]} { error "no hold-buffer memories found" }

# Find the channels from the memories' pin edges
# A channel lies between a memory whose pins face east and the next one,
# whose pins face west, or in front of a memory that faces the open core.
# Its band, from the west edge of its first memory to the east edge of its
# last, takes the gates that stand under or beside its memories.
set channels {}
set channel_width [dbu $macro_channel]
for {set index 0} {$index < [llength $hold_rams]} {incr index} {
    set west [lindex $hold_rams $index]
    if {[lindex [pin_edge $west] 0] ne "east"} continue
    set box [$west getBBox]
    set east [lindex $hold_rams [expr {$index + 1}]]
    if {$east ne "" && [lindex [pin_edge $east] 0] eq "west" && [[$east getBBox] yMin] == [$box yMin]} {
        set east_box [$east getBBox]
        lappend channels [dict create x0 [$box xMax] x1 [$east_box xMin] band0 [$box xMin] band1 [$east_box xMax] \
            y0 [$box yMin] y1 [$box yMax]]
        incr index
    } else {
        lappend channels [dict create x0 [$box xMax] x1 [expr {[$box xMax] + $channel_width}] band0 [$box xMin] \
            band1 [expr {[$box xMax] + $channel_width}] y0 [$box yMin] y1 [$box yMax]]
    }
}
puts "test_mode channels: [llength $channels] for [llength $hold_rams] hold-buffer memories"

# Group the gates by the place the tree stage gives them
set groups [lrepeat [llength $channels] {}]
set homes [lrepeat [llength $channels] {}]
foreach inst [$block getInsts] {
    if {![string match u_hold.*.u_icg [plain_name $inst]] || ![string match ICG* [[$inst getMaster] getName]]} continue
    set points {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {$iterm eq [$inst findITerm GCLK]} continue
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set points [list [iterm_xy $iterm]]
            break
        }
        lappend points [iterm_xy $iterm]
    }
    if {![llength $points]} { error "clock gate [plain_name $inst] drives nothing" }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
    set best ""
    set index 0
    foreach channel $channels {
        set off [expr {max(0, [dict get $channel band0] - $x, $x - [dict get $channel band1]) \
            + max(0, [dict get $channel y0] - $y, $y - [dict get $channel y1])}]
        if {$best eq "" || $off < [lindex $best 0]} { set best [list $off $index] }
        incr index
    }
    set index [lindex $best 1]
    lset groups $index [concat [lindex $groups $index] [list [$inst findITerm SE]]]
    lset homes $index [concat [lindex $homes $index] [list [list $x $y]]]
}
set enables [llength [concat {*}$groups]]
if {!$enables} { error "no hold-buffer clock gates found" }

# Insert a buffer in each channel
# It stands at the channel's centre line, level with the mean place of its
# gates, and within the memories' height.
set old_nets {}
set channel_buffers {}
set index 0
foreach channel $channels group $groups points $homes {
    if {![llength $group]} {
        puts "test_mode channel $index: no gates"
        lappend channel_buffers ""
        incr index
        continue
    }
    set x [expr {([dict get $channel x0] + [dict get $channel x1]) / 2}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
    set y [expr {min(max($y, [dict get $channel y0] + [dbu $row_height]), [dict get $channel y1] - [dbu $row_height])}]
    foreach iterm $group { dict set old_nets [[$iterm getNet] getName] 1 }
    set buffer [insert_buffer -buffer_cell $test_mode_buffer_cell -load_pins [lmap iterm $group { iterm_pin $iterm }] \
        -load_pins_on_diff_nets -location [list [microns $x] [microns $y]] \
        -buffer_name test_mode_channel_$index -net_name test_mode_channel_${index}_net]
    set inst [$block findInst [get_full_name $buffer]]
    $inst rename test_mode_channel_$index
    [[$inst findITerm Y] getNet] rename test_mode_channel_${index}_net
    lappend channel_buffers $inst
    puts [format "test_mode channel %d: %d gates, buffer at (%.1f, %.1f) between x %.1f and %.1f" $index [llength $group] \
        [microns $x] [microns $y] [microns [dict get $channel x0]] [microns [dict get $channel x1]]]
    incr index
}

# Chain the channel buffers from the test_mode pin
# test_mode is held by case analysis, so repair leaves its port net as it
# is, and the layout tool reads a long wire's slew far too low to buffer it
# anyway. The channel nearest the pin is therefore fed through repeaters no
# more than test_mode_hop apart, through the open core, and each channel
# feeds the next one outwards along the row, a channel pitch away.
proc feed {input net} {
    dict set ::dead_nets [[$input getNet] getName] 1
    $input disconnect
    $input connect $net
}
set dead_nets $old_nets
set live {}
foreach inst $channel_buffers {
    if {$inst ne ""} { lappend live $inst }
}
set port [$block findBTerm test_mode]
lassign [$port getFirstPinLocation] found pin_x pin_y
if {!$found} { error "test_mode has no placed pin" }
set head ""
foreach inst $live {
    lassign [iterm_xy [$inst findITerm A]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$head eq "" || $distance < [lindex $head 0]} { set head [list $distance $inst] }
}
lassign $head distance head

set net [$port getNet]
set repeaters {}
lassign [iterm_xy [$head findITerm A]] head_x head_y
set hops [expr {int(ceil($distance / double([dbu $test_mode_hop])))}]
for {set step 1} {$step < $hops} {incr step} {
    set name test_mode_feed_[llength $repeaters]
    set repeater [odb::dbInst_create $block [$db findMaster $test_mode_buffer_cell] $name]
    $repeater setLocation [expr {round($pin_x + ($head_x - $pin_x) * $step / double($hops))}] \
        [expr {round($pin_y + ($head_y - $pin_y) * $step / double($hops))}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    [$repeater findITerm Y] connect $net
    lappend repeaters $repeater
}
feed [$head findITerm A] $net

set rows [lsort -unique [lmap channel $channels { dict get $channel y0 }]]
if {[llength $rows] == 1} {
    set start [lsearch $live $head]
    foreach direction {-1 1} {
        set previous $head
        for {set index [expr {$start + $direction}]} {$index >= 0 && $index < [llength $live]} {incr index $direction} {
            set inst [lindex $live $index]
            feed [$inst findITerm A] [[$previous findITerm Y] getNet]
            set previous $inst
        }
    }
} else {
    # With more than one row, each channel buffer in turn is fed from the
    # nearest one already fed, the nearest pair first
    set fed [list $head]
    set waiting [lsearch -all -inline -not -exact $live $head]
    while {[llength $waiting]} {
        set best ""
        foreach inst $waiting {
            lassign [iterm_xy [$inst findITerm A]] x y
            foreach source $fed {
                lassign [iterm_xy [$source findITerm Y]] sx sy
                set distance [expr {abs($x - $sx) + abs($y - $sy)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst $source] }
            }
        }
        lassign $best distance inst source
        feed [$inst findITerm A] [[$source findITerm Y] getNet]
        lappend fed $inst
        set waiting [lsearch -all -inline -not -exact $waiting $inst]
    }
}
puts [format "test_mode channels: %d gates behind %d channel buffers, fed from %s, %.1f um and %d repeaters from the pin" \
    $enables [llength $live] [$head getName] [microns $distance] [llength $repeaters]]

# Remove the placer's buffers that drive nothing now
# Only cells of the placer's repair go; a cell of the netlist stays.
set removed 0
dict for {name unused} $dead_nets {
    set net [$block findNet $name]
    while {$net ne "NULL"} {
        set driver ""
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads || $driver eq "" || [$driver getSourceType] ne "TIMING" || [$driver isDoNotTouch] \
                || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
}
puts "test_mode channels: $removed placer buffers left without loads removed"

# Keep the channel buffers and repeaters through repair
# Left free, the tree stage's repair removed the repeaters and sized the
# channel buffers down to BUFx2, since it does not see these slews.
set_dont_touch [lmap inst [concat $live $repeaters] { $inst getName }]

estimate_parasitics -placement

# Repair
repair_design
repair_timing -setup

# Buffer far inputs at their pins
# Repair has put the timed inputs' first cells at their pins. An input
# whose nearest load still stands far from its pin leaves that wire to
# the chip's driver, and a timing model of the block reduces it to a pin
# capacitance, which read up to 11 ps optimistic for hold on the scan
# inputs. A buffer at the pin keeps the wire inside the block. Clock
# inputs have their own root buffers.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set pin_buffers 0
set pin_buffer_cells {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $port in $clock_ports} continue
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    if {!$found} { error "input $port has no placed pin" }
    set nearest ""
    foreach iterm [[$bterm getNet] getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest eq "" || $nearest <= $pin_buffer_distance} continue
    set location [list [microns $pin_x] [expr {[microns $pin_y] + $die_margin + $row_height}]]
    set buffer [insert_buffer -net [$bterm getNet] -buffer_cell $pin_buffer_cell -location $location \
        -buffer_name pin_buffer -net_name pin_net]
    lappend pin_buffer_cells $buffer
    puts [format "pin buffer: %s, nearest load %.1f um from the pin" $port $nearest]
    incr pin_buffers
}
puts "pin buffers: $pin_buffers inputs buffered at their pins"

# Keep the pin buffers through later repair
# Rebuffering after the tree replaced a tenth of them by buffers up to
# 65 um from the pin, which brought the model's hold error back.
if {[llength $pin_buffer_cells]} { set_dont_touch $pin_buffer_cells }
estimate_parasitics -placement
repair_design

detailed_placement
global_connect
check_placement -verbose

# Report at the slow corner
# The estimate is written as SPEF for the timer's slew report.
file mkdir $build/place
estimate_parasitics -placement -spef_file $build/place/$design.spef
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/place/setup.rpt
report_worst_slack -max
report_tns
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]

# Count cells by kind
set cells 0
set cell_area 0.0
set slvt 0
set taps 0.0
set macros 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } elseif {[$master getName] eq $tap_cell} {
        set taps [expr {$taps + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Write the summary
set lines [list "# Placement at the slow corner with ideal clocks; wns_ps is the worst setup slack" \
    [format "wns_ps %.1f" $wns] \
    [format "tns_ps %.1f" $tns] \
    [format "cells %d" $cells] \
    [format "cell_area_um2 %.1f" $cell_area] \
    [format "utilization_pct %.2f" [expr {100 * ($cell_area + $taps + $macros) / $core_area}]] \
    [format "slvt_pct %.2f" [expr {100.0 * $slvt / $cells}]]]
set summary [open $build/place/summary.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]

save_stage place
write_def $build/place/$design.def
write_verilog -remove_cells [list $tap_cell] $build/place/$design.v
