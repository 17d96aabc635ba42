# Floorplan

source flow/common.tcl

# Read the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_libraries
read_verilog $build/synth/$design.v
link_design $design
read_sdc $func_sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Sum the synthesized areas
set cell_area 0.0
set macro_area 0.0
set sinks 0
set scan_growth 0.0
set synchronizers [synchronizer_paths]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        incr sinks
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    set name [$master getName]
    if {[regexp {^(DFF|SDF)} $name]} { incr sinks }
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_L$} $name -> drive] && ![inside $inst $synchronizers]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_L]
        set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
    }
}
set tree_area [expr {ceil($sinks / double($tree_sinks_per_buffer)) * [master_area [$db findMaster BUFx4_ASAP7_75t_L]]}]
set repair_area [expr {$cell_area * ($repair_allowance + $hold_allowance)}]
set cluster_area [expr {2 * [master_area [$db findMaster $spare_tie_low]] + [master_area [$db findMaster $spare_tie_high]]}]
foreach {master count} $spare_cells {
    set cluster_area [expr {$cluster_area + $count * [master_area [$db findMaster $master]]}]
}
set spare_area [expr {$spare_clusters * $cluster_area}]
puts [format "synthesized cells %.1f um2, macros %.1f um2, %d clock sinks" $cell_area $macro_area $sinks]
puts [format "allowances: scan %.1f, repair and hold %.1f, tree %.1f, spares %.1f um2 (%d clusters)" \
    $scan_growth $repair_area $tree_area $spare_area $spare_clusters]

# The frozen outline
# The outline was derived once, from the frozen RTL's netlist (the
# specification, "Floorplan"), and is now fixed: a later netlist changes
# the utilization, never the outline. The planned utilization counts the
# same allowances as the derivation did.
set core_width $frozen_core_width
set core_height $frozen_core_height
set rows [expr {int(round($core_height / $row_height))}]
if {abs($rows * $row_height - $core_height) > 1e-6 || abs(round($core_width / $site_width) * $site_width - $core_width) > 1e-6} {
    error "the frozen core $core_width x $core_height um is not whole rows and sites"
}
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
puts [format "core %.3f x %.3f um (%d rows), die %.3f x %.3f um (%.0f um2), frozen" \
    $core_width $core_height $rows $die_width $die_height [expr {$die_width * $die_height}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $tracks_script

# Find the memories
set hold_macros {}
set taps_macro ""
set tags_macro ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {$master eq "fakeram_256x128"} {
        if {![regexp {g_bank\[(\d+)\]\.g_slice\[(\d+)\]} $name -> bank slice]} {
            error "cannot read bank and slice from $name"
        }
        lappend hold_macros [list $slice $bank $inst]
    } elseif {$master eq "fakeram7_64x256"} {
        set taps_macro $inst
    } elseif {$master eq "fakeram7_64x28"} {
        set tags_macro $inst
    }
}
if {[llength $hold_macros] != 9 || $taps_macro eq "" || $tags_macro eq ""} {
    error "expected 9 hold-buffer memories and both snapshot memories, found [llength $hold_macros] hold-buffer memories"
}

# Snap a coordinate down to a grid, in microns
proc snap {value grid} {
    expr {floor($value / $grid + 1e-9) * $grid}
}

# Place the hold-buffer row along the north edge
# Macros go west to east by slice, then bank. Even positions are mirrored so
# that their pins face east, and each faces the next one across a channel;
# the backs of neighbouring pairs stand two halos apart. The last macro faces
# the open core. The origin is kept on the 48 nm M4 pitch so that the pins
# lie on tracks.
set core_x0 $die_margin
set core_top [expr {$die_margin + $core_height}]
set x $core_x0
set position 0
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $hold_macros]] {
    lassign $entry slice bank inst
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set y [snap [expr {$core_top - $height}] 0.048]
    set orient [expr {$position % 2 == 0 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    puts [format "slice %d bank %d: %s at %.3f %.3f %s" $slice $bank [$inst getName] $x $y $orient]
    set row_bottom $y
    set gap [expr {$orient eq "MY" ? $macro_channel : 2 * $macro_halo}]
    set x [snap [expr {$x + $width + $gap}] $site_width]
    incr position
}

# Place the snapshot memories at the west end, under the row
# Both face east, towards the tap engine.
set taps_height [microns [[$taps_macro getMaster] getHeight]]
set taps_y [snap [expr {$row_bottom - $snapshot_gap - $taps_height}] 0.048]
place_macro -macro_name [$taps_macro getName] -location [list $core_x0 $taps_y] -orientation MY -exact
set tags_height [microns [[$tags_macro getMaster] getHeight]]
set tags_y [snap [expr {$taps_y - 2 * $macro_halo - $tags_height}] 0.048]
place_macro -macro_name [$tags_macro getName] -location [list $core_x0 $tags_y] -orientation MY -exact

# Read the pin order
set order {}
set file [open $pin_order_file]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^lanes (\d+) (\d+)$} $line -> first last]} {
        for {set lane $first} {$lane <= $last} {incr lane} {
            foreach bus {rx_soft dec_soft} {
                for {set bit [expr {4 * $lane}]} {$bit < 4 * $lane + 4} {incr bit} { lappend order "$bus\[$bit\]" }
            }
        }
    } elseif {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus low high]} {
        for {set bit $low} {$bit <= $high} {incr bit} { lappend order "$bus\[$bit\]" }
    } elseif {[regexp {^\w+$} $line]} {
        lappend order $line
    } else {
        error "$pin_order_file: cannot read '$line'"
    }
}
close $file

# Check the order against the ports
set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
if {[lsort $order] ne $ports} {
    set missing [lmap port $ports { if {$port in $order} continue; set port }]
    set extra [lmap port $order { if {$port in $ports} continue; set port }]
    error "pin order and ports differ: missing [lrange $missing 0 9], unknown or repeated [lrange $extra 0 9]"
}

# Place the pins along the south edge
# Neighbouring pins alternate between M5 and M7, so pins on one layer stand
# two steps apart. Each pin is put on a track of its layer.
set step [expr {($die_width - 2 * $pin_corner_space) / ([llength $order] - 1)}]
set index 0
foreach port $order {
    set layer [lindex $pin_layers [expr {$index % 2}]]
    lassign [dict get $pin_tracks $layer] offset pitch
    lassign [dict get $pin_sizes $layer] width height
    set x [expr {$pin_corner_space + $index * $step}]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $port -layer $layer -location [list $x [expr {$height / 2}]] -pin_size [list $width $height]
    incr index
}
puts "[llength $order] pins placed on the south edge"

# Place taps
# Rows are cut one halo away from each macro, which keeps standard cells
# clear of the memories' pin edges.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Report the planned utilization
set tap_total 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} { set tap_total [expr {$tap_total + [master_area [$inst getMaster]]}] }
}
set core_total [expr {$core_width * $core_height}]
set planned [expr {($macro_area + $cell_area + $scan_growth + $repair_area + $tree_area + $spare_area + $tap_total) / $core_total}]
puts [format "taps %.1f um2; planned utilization %.1f%%, now %.1f%%" $tap_total [expr {100 * $planned}] \
    [expr {100 * ($macro_area + $cell_area + $tap_total) / $core_total}]]
puts [format "utilization of this netlist in the frozen outline: %.1f%% planned (target %.0f%%)" \
    [expr {100 * $planned}] [expr {100 * $utilization}]]

save_stage floorplan
