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

    # Lay out the memory plan
    # Rows go west to east from the west edge, or east to west from the east
    # edge. In a row, MY puts the pins east and R0 west, so that each memory
    # faces the next one across a channel, and the backs of neighbouring
    # pairs stand two halos apart; a last memory alone faces the open core.
    # A stack stands flush with its edge, each memory under the last. The
    # origins are kept on the 48 nm M4 pitch, so that the pins lie on
    # tracks, and on the site grid.
    set core_x0 $die_margin
    set core_x1 [expr {$die_margin + $core_width}]
    set core_top [expr {$die_margin + $core_height}]
    set hold_order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $hold_macros]] { lindex $entry 2 }]
    set bottoms {}
    foreach entry $::memory_plan {
        lassign $entry kind set members from side top_key top_rule orients_key orients
        if {$from ne "from" || $top_key ne "top" || $orients_key ne "orients" || $side ni {west east} \
                || !($kind eq "row" && $set eq "hold" || $kind eq "stack" && $set eq "snapshot")} {
            error "memory plan: cannot read '$entry'"
        }
        if {$set eq "hold"} {
            lassign $members first last
            set insts [lrange $hold_order $first $last]
        } else {
            set insts [lmap name $members { dict get [list taps $taps_macro tags $tags_macro] $name }]
        }
        if {$top_rule eq "north"} {
            set top $core_top
        } elseif {[regexp {^under (\d+) gap ([0-9.]+)$} $top_rule -> earlier gap]} {
            set top [expr {[lindex $bottoms $earlier] - $gap}]
        } else {
            error "memory plan: cannot read the top '$top_rule'"
        }
        set x [expr {$side eq "west" ? $core_x0 : $core_x1}]
        set bottom $top
        set position 0
        foreach inst $insts {
            set master [$inst getMaster]
            set width [microns [$master getWidth]]
            set height [microns [$master getHeight]]
            set orient [lindex $orients [expr {$position % [llength $orients]}]]
            set y [snap [expr {$top - $height}] 0.048]
            set place_x [expr {$side eq "west" ? $x : [snap [expr {$x - $width}] $site_width]}]
            if {$place_x + $width > $core_x1 + 1e-6 || $place_x < $core_x0 - 1e-6} {
                error [format "floorplan: the memory plan puts %s %.3f um past the core's edge" [plain_name $inst] \
                    [expr {max($place_x + $width - $core_x1, $core_x0 - $place_x)}]]
            }
            if {$y < $die_margin - 1e-6} {
                error [format "floorplan: the memory plan puts %s %.3f um under the core" [plain_name $inst] [expr {$die_margin - $y}]]
            }
            place_macro -macro_name [$inst getName] -location [list $place_x $y] -orientation $orient -exact
            puts [format "%s: %s at %.3f %.3f %s" $kind [plain_name $inst] $place_x $y $orient]
            set bottom [expr {min($bottom, $y)}]
            if {$kind eq "row"} {
                set gap [expr {$orient eq [lindex $orients 0] ? $macro_channel : 2 * $macro_halo}]
                if {$side eq "west"} {
                    set x [snap [expr {$x + $width + $gap}] $site_width]
                } else {
                    set x [expr {$place_x - $gap}]
                }
            } else {
                set top [expr {$y - 2 * $macro_halo}]
            }
            incr position
        }
        lappend bottoms $bottom
    }
    foreach inst [concat $hold_order [list $taps_macro $tags_macro]] {
        if {[$inst getPlacementStatus] eq "NONE"} { error "the memory plan places no [plain_name $inst]" }
    }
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
    puts [format "snapshot stack %.3f um under the core top of a %.3f um core; %d rows under the tags memory's halo, %d needed; narrowest channel %.3f um" \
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
# "edge NAME" starts an edge's pins; pins before any such line go on the
# first edge of the settings' pin edges.
set edges [dict keys $pin_edges]
set edge [lindex $edges 0]
set edge_orders [dict create]
set file [open $pin_order_file]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set names {}
    if {[regexp {^edge (\w+)$} $line -> next]} {
        if {$next ni $edges} { error "$pin_order_file: edge $next takes no pins in the settings" }
        if {[dict exists $edge_orders $next]} { error "$pin_order_file: edge $next is given twice" }
        set edge $next
        dict set edge_orders $edge {}
        continue
    } elseif {[regexp {^lanes (\d+) (\d+)$} $line -> first last]} {
        for {set lane $first} {$lane <= $last} {incr lane} {
            foreach bus {rx_soft dec_soft} {
                for {set bit [expr {4 * $lane}]} {$bit < 4 * $lane + 4} {incr bit} { lappend names "$bus\[$bit\]" }
            }
        }
    } elseif {[regexp {^(\w+) lanes (\d+) (\d+)$} $line -> bus first last]} {
        for {set lane $first} {$lane <= $last} {incr lane} {
            for {set bit [expr {4 * $lane}]} {$bit < 4 * $lane + 4} {incr bit} { lappend names "$bus\[$bit\]" }
        }
    } elseif {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus low high]} {
        for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$bus\[$bit\]" }
    } elseif {[regexp {^\w+$} $line]} {
        lappend names $line
    } else {
        error "$pin_order_file: cannot read '$line'"
    }
    dict lappend edge_orders $edge {*}$names
}
close $file
set order [concat {*}[dict values $edge_orders]]

# Check the order against the ports
set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
if {[lsort $order] ne $ports} {
    set missing [lmap port $ports { if {$port in $order} continue; set port }]
    set extra [lmap port $order { if {$port in $ports} continue; set port }]
    error "pin order and ports differ: missing [lrange $missing 0 9], unknown or repeated [lrange $extra 0 9]"
}

# Span of an edge that is clear of memories
# On the east and west edges, pins keep clear of the memories that stand
# within a channel of the edge, with a halo: the longest clear stretch of
# the edge, between the corner spaces, takes them. On the south and north
# edges the whole edge does.
proc edge_span {edge die_width die_height} {
    global pin_corner_space macro_channel macro_halo die_margin
    if {$edge in {south north}} {
        return [list $pin_corner_space [expr {$die_width - $pin_corner_space}]]
    }
    set blocked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set near [expr {$edge eq "west" ? [microns [$box xMin]] - $die_margin : $die_width - $die_margin - [microns [$box xMax]]}]
        if {$near > $macro_channel + 1e-6} continue
        lappend blocked [list [expr {[microns [$box yMin]] - $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
    }
    set best {}
    set low $pin_corner_space
    foreach range [concat [lsort -real -index 0 $blocked] [list [list [expr {$die_height - $pin_corner_space}] inf]]] {
        lassign $range from to
        if {$from > $low && ($best eq "" || $from - $low > [lindex $best 1] - [lindex $best 0])} {
            set best [list $low [expr {min($from, $die_height - $pin_corner_space)}]]
        }
        if {$to ne "inf"} { set low [expr {max($low, $to)}] }
    }
    if {$best eq ""} { error "floorplan: the $edge edge has no stretch clear of memories" }
    return $best
}

# Place the pins, edge by edge
# Neighbouring pins alternate between the edge's two layers, so pins on one
# layer stand two steps apart. The south and north edges run west to east,
# the east and west edges south to north. Each pin is put on a track of its
# layer, and pins of one layer must stay a pitch and a pin width apart, or
# the edge is too short.
foreach edge [dict keys $edge_orders] {
    set edge_order [dict get $edge_orders $edge]
    set pin_layers [dict get $pin_edges $edge]
    lassign [edge_span $edge $die_width $die_height] span_low span_high
    set step [expr {[llength $edge_order] > 1 ? ($span_high - $span_low) / ([llength $edge_order] - 1) : 0.0}]
    set index 0
    set last_place {}
    foreach port $edge_order {
        set layer [lindex $pin_layers [expr {$index % 2}]]
        lassign [dict get $pin_tracks $layer] offset pitch
        lassign [dict get $pin_sizes $layer] width length
        set place [expr {$span_low + $index * $step}]
        set place [expr {$offset + round(($place - $offset) / $pitch) * $pitch}]

        # Keep the whole pin inside a stretch that memories bound
        if {$edge in {east west}} {
            if {$place - $width / 2 < $span_low - 1e-9} { set place [expr {$place + $pitch}] }
            if {$place + $width / 2 > $span_high + 1e-9} { set place [expr {$place - $pitch}] }
        }
        set least [expr {[microns [[$tech findLayer $layer] getPitch]] + $width}]
        if {[dict exists $last_place $layer] && $place - [dict get $last_place $layer] < $least - 1e-6} {
            error [format "floorplan: pins on %s stand %.3f um apart at %s on the %s edge, under a pitch and a pin width (%.3f um)" \
                $layer [expr {$place - [dict get $last_place $layer]}] $port $edge $least]
        }
        dict set last_place $layer $place
        switch $edge {
            south { place_pin -pin_name $port -layer $layer -location [list $place [expr {$length / 2}]] -pin_size [list $width $length] }
            north { place_pin -pin_name $port -layer $layer -location [list $place [expr {$die_height - $length / 2}]] -pin_size [list $width $length] }
            west { place_pin -pin_name $port -layer $layer -location [list [expr {$length / 2}] $place] -pin_size [list $length $width] }
            east { place_pin -pin_name $port -layer $layer -location [list [expr {$die_width - $length / 2}] $place] -pin_size [list $length $width] }
        }
        incr index
    }
    puts [format "%d pins placed on the %s edge, %.3f um apart from %.3f to %.3f um" [llength $edge_order] $edge $step $span_low $span_high]
}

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
