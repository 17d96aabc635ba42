# Spare cells

source flow/common.tcl
open_stage stitch
set block [ord::get_db_block]
set db [ord::get_db]

# Free places in the rows
# A cluster needs two rows with room for half its cells each. The rows are
# cut around the memories and taps, so a point counts only where both rows
# run past the cluster's east end.
set cluster_width 0.0
foreach {master count} $spare_cells {
    set cluster_width [expr {$cluster_width + $count * [microns [[$db findMaster $master] getWidth]]}]
}
foreach master [list $spare_tie_low $spare_tie_low $spare_tie_high] {
    set cluster_width [expr {$cluster_width + [microns [[$db findMaster $master] getWidth]]}]
}
set half_width [expr {$cluster_width / 2 + 1.0}]

set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc in_rows {x y} {
    foreach box $::row_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return 1 }
    }
    return 0
}

# Snap a point to a row and a site, or return nothing where the cluster
# does not fit there
proc cluster_place {x y} {
    set site [dbu $::site_width]
    set height [dbu $::row_height]
    set core [[ord::get_db_block] getCoreArea]
    set y [expr {[$core yMin] + int(($y - [$core yMin]) / $height) * $height}]
    set x [expr {[$core xMin] + int(($x - [$core xMin]) / $site) * $site}]
    set east [expr {$x + [dbu $::half_width]}]
    foreach probe_y [list $y [expr {$y + $height}]] {
        if {![in_rows $x $probe_y] || ![in_rows $east $probe_y]} { return {} }
    }
    return [list $x $y]
}

# Cluster places on a grid
set core [$block getCoreArea]
set pitch [dbu $spare_pitch]
set places {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        set place [cluster_place $x $y]
        if {[llength $place]} { lappend places $place }
    }
}
puts "spares: [llength $places] grid places of $spare_pitch um pitch lie in the rows"

# Registers by unit
# A unit is the first level of the instance path; registers of the top
# level count as unit "top".
set registers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF|ICG)} $master]} continue
    set name [string map {\\ {}} [$inst getName]]
    set unit [expr {[regexp {^(u_[^.]+)\.} $name -> top_unit] ? $top_unit : "top"}]
    lassign [$inst getLocation] x y
    lappend registers [list $unit $name $x $y]
}

proc nearest_place {x y} {
    set best ""
    foreach place $::places {
        lassign $place px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best} { set best $distance }
    }
    return $best
}

# Add clusters where registers are out of reach
# The farthest register of the whole design gets a cluster at its own
# place, until every register is within reach of one.
set reach [dbu $spare_reach]
while 1 {
    set worst ""
    set worst_distance -1
    foreach register $registers {
        lassign $register unit name x y
        set distance [nearest_place $x $y]
        if {$distance > $worst_distance} {
            set worst_distance $distance
            set worst $register
        }
    }
    if {$worst_distance <= $reach} break
    lassign $worst unit name x y
    set place ""
    set best ""
    for {set dy -8} {$dy <= 8} {incr dy} {
        for {set dx -40} {$dx <= 40} {incr dx} {
            set probe [cluster_place [expr {$x + $dx * [dbu 0.5] - [dbu $half_width] / 2}] [expr {$y + $dy * [dbu $row_height]}]]
            if {![llength $probe]} continue
            set distance [expr {abs($dx) * [dbu 0.5] + abs($dy) * [dbu $row_height]}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set place $probe
            }
        }
    }
    if {![llength $place]} { error "no room for a spare cluster within 20 um of $name" }
    lappend places $place
    puts [format "spares: cluster added near %s, %.1f um from the nearest" $name [microns $worst_distance]]
}

# Create the clusters
# Every input sits on a tie-low cell of its cluster, and outputs stay open.
# Gates and tie cells are made dont-touch only after global_connect, which
# skips dont-touch cells. Flip-flops stay free, since a dont-touch
# flip-flop stops the tree builder.
set places [lsort -integer -index 1 [lsort -integer -index 0 $places]]
set gates {}
set flops {}
set created 0
set area 0.0
set index 0
foreach place $places {
    lassign $place x y
    set cluster [format "c%02d" $index]
    set members {}
    foreach {master count} $spare_cells {
        for {set copy 0} {$copy < $count} {incr copy} {
            regsub {_ASAP7_75t_.*$} $master {} type
            lappend members [list spare_${cluster}_${type}_$copy $master]
        }
    }
    set tie_gates [odb::dbNet_create $block spare_${cluster}_tie_gates]
    set tie_flops [odb::dbNet_create $block spare_${cluster}_tie_flops]
    set ties [list [list spare_${cluster}_tielo_gates $spare_tie_low $tie_gates] \
        [list spare_${cluster}_tielo_flops $spare_tie_low $tie_flops] \
        [list spare_${cluster}_tiehi $spare_tie_high ""]]

    # Lay the cells out in two rows
    set cursor $x
    set row_y $y
    set placed_width 0
    foreach entry [concat $ties $members] {
        lassign $entry name master_name net
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spare master $master_name is not in the libraries" }
        set inst [odb::dbInst_create $block $master $name]
        if {$placed_width > [dbu [expr {$half_width - 1.0}]] && $row_y == $y} {
            set row_y [expr {$y + [dbu $row_height]}]
            set cursor $x
        }
        $inst setLocation $cursor $row_y
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + [$master getWidth]}]
        incr placed_width [$master getWidth]
        set area [expr {$area + [master_area $master]}]
        incr created

        # Tie the inputs
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
            if {[$mterm getIoType] eq "OUTPUT" && $net ne ""} {
                [$inst findITerm [$mterm getName]] connect $net
            } elseif {[$mterm getIoType] eq "INPUT"} {
                set tie [expr {[string match SDF* $master_name] ? $tie_flops : $tie_gates}]
                [$inst findITerm [$mterm getName]] connect $tie
            }
        }
        if {[string match SDF* $master_name]} { lappend flops $inst } else { lappend gates $inst }
    }
    incr index
}
global_connect
foreach inst [concat $gates $flops] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "spare [$inst getName] pin [[$iterm getMTerm] getName] is on no supply"
        }
    }
}
set_dont_touch [lmap inst $gates { $inst getName }]

# Report the plan
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "spares: %d clusters, %d cells (%d flip-flops), %.1f um2, %.3f%% of the core" \
    [llength $places] $created [llength $flops] $area [expr {100 * $area / $core_area}]]
if {[llength $places] > $spare_clusters} {
    error "[llength $places] spare clusters placed, but the floorplan's allowance counts $spare_clusters"
}
set units {}
foreach register $registers {
    lassign $register unit name x y
    set distance [nearest_place $x $y]
    if {![dict exists $units $unit] || $distance > [lindex [dict get $units $unit] 1]} {
        dict set units $unit [list $name $distance [expr {[dict exists $units $unit] ? [lindex [dict get $units $unit] 2] + 1 : 1}]]
    } else {
        dict set units $unit [lreplace [dict get $units $unit] 2 2 [expr {[lindex [dict get $units $unit] 2] + 1}]]
    }
}
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] name distance count
    puts [format "spare reach: %-12s %5d registers, farthest %5.1f um from a cluster (%s)" $unit $count [microns $distance] $name]
}
file mkdir $build/spares
set file [open $build/spares/clusters.tsv w]
puts $file "cluster\tx_um\ty_um"
set index 0
foreach place $places {
    lassign $place x y
    puts $file [format "c%02d\t%.3f\t%.3f" $index [microns $x] [microns $y]]
    incr index
}
close $file

save_stage spares
