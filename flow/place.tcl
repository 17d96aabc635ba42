# Placement with timing repair

source flow/common.tcl
open_stage spares
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers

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
estimate_parasitics -placement
file mkdir $build/place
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
