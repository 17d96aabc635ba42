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
set tech [ord::get_db_tech]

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

# Take a given cell area in outline mode
# OUTLINE_CELL_AREA stands in for the synthesized standard-cell area, to
# try a netlist that is not yet written. Scan growth and clock sinks stay
# those of the netlist that was read.
set mode [expr {[info exists ::env(FLOORPLAN_MODE)] ? $::env(FLOORPLAN_MODE) : "stage"}]
if {$mode ni {stage outline}} { error "unknown floorplan mode '$mode'" }
if {$mode eq "outline" && [info exists ::env(OUTLINE_CELL_AREA)] && $::env(OUTLINE_CELL_AREA) ne ""} {
    puts [format "outline: synthesized cells %.1f um2 replaced by the given %.1f um2" $cell_area $::env(OUTLINE_CELL_AREA)]
    set cell_area [expr {double($::env(OUTLINE_CELL_AREA))}]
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
set planned_area [expr {$macro_area + $cell_area + $scan_growth + $repair_area + $tree_area + $spare_area}]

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

# Room in front of a memory's pins
# The room is measured from the pin edge to the nearest memory that
# overlaps the pins' span, or to the core edge.
proc pin_room {inst macros} {
    lassign [pin_edge $inst] side low high
    set box [$inst getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set room [expr {$side eq "east" ? [$core xMax] - [$box xMax] : [$box xMin] - [$core xMin]}]
    foreach other $macros {
        if {$other eq $inst} continue
        set obstacle [$other getBBox]
        if {[$obstacle yMax] <= $low || [$obstacle yMin] >= $high} continue
        if {$side eq "east" && [$obstacle xMin] >= [$box xMax]} {
            set room [expr {min($room, [$obstacle xMin] - [$box xMax])}]
        } elseif {$side eq "west" && [$obstacle xMax] <= [$box xMin]} {
            set room [expr {min($room, [$box xMin] - [$obstacle xMax])}]
        }
    }
    list $side [microns $room]
}

# Lay out a core: rows, tracks and memories
proc plan_core {core_width core_height} {
    global die_margin site tracks_script hold_macros taps_macro tags_macro macro_channel macro_halo \
        snapshot_gap site_width row_height

    # Free the memories of an earlier round
    foreach inst [concat [lmap entry $hold_macros { lindex $entry 2 }] [list $taps_macro $tags_macro]] {
        $inst setPlacementStatus NONE
    }
    set die_width [expr {$core_width + 2 * $die_margin}]
    set die_height [expr {$core_height + 2 * $die_margin}]
    initialize_floorplan -site $site \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
    source $tracks_script

    # Place the hold-buffer row along the north edge
    # Macros go west to east by slice, then bank. Even positions are mirrored
    # so that their pins face east, and each faces the next one across a
    # channel; the backs of neighbouring pairs stand two halos apart. The last
    # macro faces the open core. The origin is kept on the 48 nm M4 pitch so
    # that the pins lie on tracks.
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
        if {$x + $width > $die_margin + $core_width + 1e-6} {
            error [format "floorplan: the hold-buffer row reaches %.3f um past the core's east edge at %s" \
                [expr {$x + $width - $die_margin - $core_width}] [plain_name $inst]]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        puts [format "slice %d bank %d: %s at %.3f %.3f %s" $slice $bank [$inst getName] $x $y $orient]
        set gap [expr {$orient eq "MY" ? $macro_channel : 2 * $macro_halo}]
        set x [snap [expr {$x + $width + $gap}] $site_width]
        incr position
    }
    set row_bottom [tcl::mathfunc::min {*}[lmap entry $hold_macros { microns [[[lindex $entry 2] getBBox] yMin] }]]

    # Stack the snapshot memories at the west end, under the row
    # Both face east, towards the tap engine. A stack that would leave the
    # core stops the floorplan before it is placed.
    set taps_height [microns [[$taps_macro getMaster] getHeight]]
    set taps_y [snap [expr {$row_bottom - $snapshot_gap - $taps_height}] 0.048]
    set tags_height [microns [[$tags_macro getMaster] getHeight]]
    set tags_y [snap [expr {$taps_y - 2 * $macro_halo - $tags_height}] 0.048]
    if {$tags_y - $macro_halo < $die_margin - 1e-6} {
        error [format "floorplan: the west stack needs %.3f um and a halo under it, and the core is %.3f um high" \
            [expr {$core_top - $tags_y + $macro_halo}] $core_height]
    }
    place_macro -macro_name [$taps_macro getName] -location [list $core_x0 $taps_y] -orientation MY -exact
    place_macro -macro_name [$tags_macro getName] -location [list $core_x0 $tags_y] -orientation MY -exact

}

# Check the memories against the core
# Each is found by query of its placed box and pins, so that the checks
# hold for any core that the stage or the outline mode lays out.
proc check_memories {} {
    global die_margin hold_macros taps_macro tags_macro macro_channel macro_halo site_width row_height
    set core [[ord::get_db_block] getCoreArea]
    set macros [concat [lmap entry $hold_macros { lindex $entry 2 }] [list $taps_macro $tags_macro]]

    set stack [expr {[microns [$core yMax]] - [microns [[$tags_macro getBBox] yMin]]}]
    set strip [expr {[microns [[$tags_macro getBBox] yMin]] - $macro_halo - [microns [$core yMin]]}]

    # Check the room in front of every memory's pins
    # Each pin edge must keep a channel clear of other memories: two halos
    # and the rows of the registers that serve the pins. The site grid takes
    # up to one site off a channel.
    set narrowest ""
    foreach inst $macros {
        lassign [pin_room $inst $macros] side room
        if {$room < $macro_channel - $site_width - 1e-6} {
            error [format "floorplan: the pins of %s face %s with %.3f um clear, under the %.1f um channel" \
                [plain_name $inst] $side $room $macro_channel]
        }
        if {$narrowest eq "" || $room < $narrowest} { set narrowest $room }
    }

    # Check the strip under the stack
    # The strip under the tags memory must keep, below its halo, at least as
    # many rows as the narrowest channel keeps between its halos, since its
    # lowest pins and the pins on the south edge under the stack are served
    # from those rows.
    set needed_rows [expr {int(floor(($narrowest - 2 * $macro_halo) / $row_height + 1e-6))}]
    set strip_rows [expr {int(floor($strip / $row_height + 1e-6))}]
    puts [format "west stack %.3f um of a %.3f um core; %d rows under the tags memory's halo, %d needed; narrowest channel %.3f um" \
        $stack [microns [$core dy]] $strip_rows $needed_rows $narrowest]
    if {$strip_rows < $needed_rows} {
        error [format "floorplan: %d rows stand under the halo of %s and its pins need %d, the rows of a %.3f um channel; the core is %.3f um high for a %.3f um stack, and about %.3f um would keep them" \
            $strip_rows [plain_name $tags_macro] $needed_rows $narrowest [microns [$core dy]] $stack \
            [expr {[microns [$core dy]] + ($needed_rows - $strip_rows) * $row_height}]]
    }
}

# Place the taps and return their area
# Rows are cut one halo away from each macro, which keeps standard cells
# clear of the memories' pin edges.
proc place_taps {} {
    global tap_distance tap_cell macro_halo
    tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
        -halo_width_x $macro_halo -halo_width_y $macro_halo
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $tap_cell} { set area [expr {$area + [master_area [$inst getMaster]]}] }
    }
    return $area
}

proc check_whole {core_width core_height} {
    if {abs(round($core_height / $::row_height) * $::row_height - $core_height) > 1e-6 \
            || abs(round($core_width / $::site_width) * $::site_width - $core_width) > 1e-6} {
        error "the core $core_width x $core_height um is not whole rows and sites"
    }
}

# Choose the outline
# The stage lays out the frozen outline, derived once from the frozen
# RTL's netlist (the specification, "Floorplan"): a later netlist changes
# the utilization, never the outline. The outline mode derives the outline
# of the netlist that was read, the same way, or tries the core that
# OUTLINE_CORE gives, and saves no stage.
if {$mode eq "stage"} {
    set core_width $frozen_core_width
    set core_height $frozen_core_height
    check_whole $core_width $core_height
    plan_core $core_width $core_height
    check_memories
} elseif {[info exists ::env(OUTLINE_CORE)] && $::env(OUTLINE_CORE) ne ""} {
    lassign $::env(OUTLINE_CORE) core_width core_height
    check_whole $core_width $core_height
    puts [format "outline: trying a core of %.3f x %.3f um" $core_width $core_height]
    plan_core $core_width $core_height
    check_memories
} else {
    # Derive the core from the planned area and the taps
    # The taps depend on the outline, so each round lays out the core of the
    # last round's taps, until the rows and sites no longer change.
    set tap_total 0.0
    set rows 0
    set sites 0
    for {set round 1} {1} {incr round} {
        if {$round > 6} { error "outline: the derivation did not settle in 5 rounds of taps" }
        set core_target [expr {($planned_area + $tap_total) / $utilization}]
        set height_target [expr {sqrt($core_target / $aspect_ratio)}]
        set next_rows [expr {int(round($height_target / $row_height))}]
        set next_sites [expr {int(round($aspect_ratio * $height_target / $site_width))}]
        puts [format "outline: round %d, %.1f um2 of taps, core %.1f um2: %d rows of %d sites" \
            $round $tap_total $core_target $next_rows $next_sites]
        if {$next_rows == $rows && $next_sites == $sites} break
        set rows $next_rows
        set sites $next_sites
        set core_width [expr {$sites * $site_width}]
        set core_height [expr {$rows * $row_height}]
        plan_core $core_width $core_height
        set tap_total [place_taps]
        tapcell_ripup -tap_prefix TAP_ -endcap_prefix PHY_
    }
    check_memories
}
set rows [expr {int(round($core_height / $row_height))}]
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
puts [format "core %.3f x %.3f um (%d rows), die %.3f x %.3f um (%.0f um2), %s" \
    $core_width $core_height $rows $die_width $die_height [expr {$die_width * $die_height}] \
    [expr {$mode eq "stage" ? "frozen" : "not frozen"}]]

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
# two steps apart. Each pin is put on a track of its layer, and pins of one
# layer must stay a pitch and a pin width apart, or the edge is too short.
set step [expr {($die_width - 2 * $pin_corner_space) / ([llength $order] - 1)}]
set index 0
set last_x {}
foreach port $order {
    set layer [lindex $pin_layers [expr {$index % 2}]]
    lassign [dict get $pin_tracks $layer] offset pitch
    lassign [dict get $pin_sizes $layer] width height
    set x [expr {$pin_corner_space + $index * $step}]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    set least [expr {[microns [[$tech findLayer $layer] getPitch]] + $width}]
    if {[dict exists $last_x $layer] && $x - [dict get $last_x $layer] < $least - 1e-6} {
        error [format "floorplan: pins on %s stand %.3f um apart at %s, under a pitch and a pin width (%.3f um)" \
            $layer [expr {$x - [dict get $last_x $layer]}] $port $least]
    }
    dict set last_x $layer $x
    place_pin -pin_name $port -layer $layer -location [list $x [expr {$height / 2}]] -pin_size [list $width $height]
    incr index
}
puts [format "%d pins placed on the south edge, %.3f um apart" [llength $order] $step]

# Place the taps and report the planned utilization
set tap_total [place_taps]
set core_total [expr {$core_width * $core_height}]
set planned [expr {($planned_area + $tap_total) / $core_total}]
puts [format "taps %.1f um2; planned utilization %.1f%%, now %.1f%%" $tap_total [expr {100 * $planned}] \
    [expr {100 * ($macro_area + $cell_area + $tap_total) / $core_total}]]

if {$mode eq "stage"} {
    puts [format "utilization of this netlist in the frozen outline: %.1f%% planned (target %.0f%%)" \
        [expr {100 * $planned}] [expr {100 * $utilization}]]
    save_stage floorplan
} else {
    puts [format "outline: core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um (%.0f um2)" \
        $core_width $core_height $rows [expr {int(round($core_width / $site_width))}] \
        $die_width $die_height [expr {$die_width * $die_height}]]
    puts [format "outline: planned utilization %.2f%% (target %.0f%%), aspect ratio %.3f (target %g)" \
        [expr {100 * $planned}] [expr {100 * $utilization}] [expr {$core_width / $core_height}] $aspect_ratio]
    file mkdir $build/outline
    write_def $build/outline/$design.def
}
