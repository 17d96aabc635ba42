# Clock tree with the skew schedule

source flow/common.tcl

# Open the placement at both corners
define_corners SS FF
foreach lib $slow_libs { read_liberty -corner SS $lib }
foreach lib $fast_libs { read_liberty -corner FF $lib }
read_db $build/place/$design.odb
read_sdc -mode func $func_sdc
source $rc_script
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]

# The platform prices clock wires at 51 ohm/um, which puts the tree about
# 100 ps late. Trunks are routed on M5 to M7, so they are estimated on M5.
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_tree_layers
estimate_parasitics -placement

# Mid arrival of the rising clock edge at a pin, or "" if none reaches it
proc arrival {pin scene {clock wclk}} {
    sta::with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
    expr {($early + $late) / 2.0}
}

# Worst slack of one scene
proc scene_slack {scene side} {
    set paths [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "no timed path in scene $scene" }
    get_property [lindex $paths 0] slack
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Split points {x y item} by place into groups of at most limit
proc split_by_place {points limit} {
    set count [llength $points]
    set groups [expr {($count + $limit - 1) / $limit}]
    if {$groups <= 1} { return [list $points] }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $points]
    set cut [expr {int(round($count * ($groups / 2) / double($groups)))}]
    concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $limit] [split_by_place [lrange $sorted $cut end] $limit]
}

# Nets of a tree reached through buffers alone, with their drivers
proc tree_nets {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [string match clkgroup_* [$inst getName]]} continue
        lappend found {*}[tree_nets [[$inst findITerm Y] getNet]]
    }
    return $found
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "clock net [$net getName] has no driver"
}

# Clock input of a tree cell: a gate's clock pin, else a buffer's one input
proc clock_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return $iterm }
        lappend inputs $iterm
    }
    if {[llength $inputs] != 1} { error "[$inst getName] has no single clock input" }
    lindex $inputs 0
}

proc is_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

# Buffer the ports
# Sign-off wants a buffer between every switching port and its logic, and
# the inputs that are registered at the pins have none.
buffer_ports -inputs -outputs
detailed_placement
estimate_parasitics -placement

# Take the scheduled sinks off the wclk root
# A memory's clock pin is found by query. Where a clock gate drives it, the
# gate's clock pin leaves the root instead, and the memory pin stays the
# sink that is measured and trimmed.
set wclk_root [[[$block findInst [dict get $clock_roots wclk]] findITerm Y] getNet]
set group_sinks {}
set group_entries {}
foreach {group definition} $skew_groups {
    dict set group_sinks $group {}
    dict set group_entries $group {}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach {group definition} $skew_groups {
        if {[dict get $definition kind] ne "macro" || ![$master isBlock] || ![matches [$master getName] [dict get $definition match]]} continue
        set pins [lmap iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || ![get_property [iterm_pin $iterm] is_register_clock]} continue
            set iterm
        }]
        if {[llength $pins] != 1} { error "[$inst getName] has [llength $pins] clock pins" }
        set pin [lindex $pins 0]
        set driver [net_driver [$pin getNet]]
        set entry $pin
        if {[is_gate [$driver getInst]]} { set entry [clock_input [$driver getInst]] }
        if {[$entry getNet] ne $wclk_root} { error "[$inst getName] is not clocked from [$wclk_root getName]" }
        dict lappend group_sinks $group $pin
        dict lappend group_entries $group $entry
        break
    }
}
foreach iterm [$wclk_root getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    foreach {group definition} $skew_groups {
        if {[dict get $definition kind] eq "macro"} continue
        if {[regexp {^(DFF|SDF)} [$master getName]] && [matches [string map {\\ {}} [$inst getName]] [dict get $definition match]]} {
            dict lappend group_sinks $group $iterm
            dict lappend group_entries $group $iterm
            break
        }
    }
}
set memory_gates {}
set scheduled {}
dict for {group sinks} $group_sinks {
    if {![llength $sinks]} { error "skew group $group has no sink on [$wclk_root getName]" }
    if {[dict get $skew_groups $group offset] == 0} {
        puts "skew group $group: [llength $sinks] sinks stay on the tree"
        continue
    }
    lappend scheduled $group
    set gates [llength [lmap iterm [dict get $group_entries $group] { if {[is_gate [$iterm getInst]]} { set iterm } else continue }]]
    puts "skew group $group: [llength $sinks] sinks taken off the tree, $gates behind clock gates"
    foreach iterm [dict get $group_entries $group] { $iterm disconnect }
}

# Build the trees
# The tool's own options, which hold the skew and the clock gates as they
# are, stand with the other tool files.
source tools/cts_options.tcl
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$cts_tool_options

# Buffer sclk
# sclk is a clock in shift mode alone, where it reaches both trees through
# the muxes. The tree builder has moved the muxes to the middle of their
# trees, far from the pin, and would resize both trees if it built sclk, so
# sclk gets a strong buffer at the pin and one halfway to each mux by hand.
set sclk_port [[$block findBTerm sclk] getBBox]
set sclk_at [list [microns [$sclk_port xCenter]] [microns [$sclk_port yCenter]]]
set sclk_net [[[$block findInst [dict get $clock_roots wclk]] findITerm B1] getNet]
if {[llength [$sclk_net getBTerms]]} {
    set sclk_cells [list [sta::sta_to_db_inst [insert_buffer -buffer_cell $clock_root_buffer -net [get_nets [$sclk_net getName]] \
        -buffer_name clksclk_root -net_name clksclk_root_net -location [list [lindex $sclk_at 0] [expr {[lindex $sclk_at 1] + 1.0}]]]]]
} else {
    set sclk_cells [list [[net_driver $sclk_net] getInst]]
    [lindex $sclk_cells 0] swapMaster [$db findMaster $clock_root_buffer]
}
foreach {clock root} $clock_roots {
    set input [[$block findInst $root] findITerm B1]
    lassign [lmap value [iterm_xy $input] { microns $value }] x y
    lappend sclk_cells [sta::sta_to_db_inst [insert_buffer -buffer_cell $clock_root_buffer -load_pins [list [iterm_pin $input]] \
        -buffer_name clksclk_$clock -net_name clksclk_${clock}_net \
        -location [list [expr {($x + [lindex $sclk_at 0]) / 2}] [expr {($y + [lindex $sclk_at 1]) / 2 + 1.0}]]]]
}

# Move the muxes' select inverters beside them
# The inverters stay where placement left them, near the test_mode pin, so
# after the move each drives its mux's A2 over about 150 um of wire, which
# the routed layout timed at 344 ps of slew. The test_mode net into them is
# repaired with the other signal nets.
foreach {clock root} $clock_roots {
    set mux [$block findInst $root]
    set inverter [[net_driver [[$mux findITerm A2] getNet]] getInst]
    if {![string match INV* [[$inverter getMaster] getName]]} { error "$root: A2 is not driven by an inverter" }
    lassign [$mux getLocation] x y
    $inverter setLocation $x $y
    puts "clock mux $root: select inverter [$inverter getName] moved beside it"
}

set_mode shift
define_scene shift_SS -mode shift -liberty $slow_libs
define_scene shift_FF -mode shift -liberty $fast_libs
read_sdc -mode shift $shift_sdc
set_propagated_clock [all_clocks]
set_mode func
detailed_placement
estimate_parasitics -placement

# Delay the register tree behind its root
# The far end of the memory row cannot be clocked much before 220 ps, so
# the registers' tree can start behind delay buffers (clock_root_delay of
# them), and their mean moves later by as much. The memories then hang on
# the root ahead of them, and a memory subtree that still comes late adds
# one more buffer here.
set root_location [lmap value [iterm_xy [[$block findInst [dict get $clock_roots wclk]] findITerm Y]] { microns $value }]
proc delay_tree_root {} {
    set loads {}
    foreach iterm [$::wclk_root getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![string match clkgroup_* [$inst getName]] && $inst ni $::memory_gates} { lappend loads [iterm_pin $iterm] }
    }
    insert_buffer -buffer_cell $::clock_delay_buffer -load_pins $loads -buffer_name clkroot_delay \
        -net_name clkroot_delay_net -location $::root_location
    set ::wclk_root [[[$::block findInst [dict get $::clock_roots wclk]] findITerm Y] getNet]
}
for {set step 0} {$step < $clock_root_delay} {incr step} { delay_tree_root }

# Time against the extraction rules
# The tree is built on M5 estimates, but those put the routed tree's mean
# about 19 ps late and the memories' offset 13 ps early. Estimates from the
# extraction rules came within 2 and 4 ps, so the schedule is set on them.
set_extraction_rules_file $extraction_rules
estimate_parasitics -placement

# Unscheduled wclk registers
# These are the rising-edge flip-flops of no group that the tree reaches.
set grouped {}
foreach iterm [concat {*}[dict values $group_sinks]] { dict set grouped [get_full_name [iterm_pin $iterm]] 1 }
set unscheduled {}
foreach pin [all_registers -rise_clock wclk -edge_triggered -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[regexp {^(DFF|SDF)} [$master getName]] && ![dict exists $grouped [get_full_name $pin]]} { lappend unscheduled $pin }
}
puts "[llength $unscheduled] unscheduled wclk registers"

proc unscheduled_mean {scene} {
    set times {}
    foreach pin $::unscheduled {
        set time [arrival $pin $scene]
        if {$time ne ""} { lappend times $time }
    }
    if {[llength $times] != [llength $::unscheduled]} {
        error "[expr {[llength $::unscheduled] - [llength $times]}] unscheduled wclk registers have no clock arrival at $scene"
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Tree nets with their parents and drivers' places
proc tree_nodes {root} {
    set nodes {}
    set parents [dict create [$root getName] ""]
    foreach net [tree_nets $root] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                dict set parents [[[[$iterm getInst] findITerm Y] getNet] getName] [$net getName]
            }
        }
    }
    foreach net [tree_nets $root] {
        lassign [iterm_xy [net_driver $net]] x y
        lappend nodes [list $net [dict get $parents [$net getName]] $x $y]
    }
    return $nodes
}

proc distance {x1 y1 x2 y2} {
    expr {(abs($x1 - $x2) + abs($y1 - $y2)) / 1000.0}
}

proc nearest_node {nodes x y} {
    set best ""
    foreach node $nodes {
        lassign $node net parent node_x node_y
        set far [distance $node_x $node_y $x $y]
        if {$best eq "" || $far < [lindex $best 0]} { set best [list $far $net] }
    }
    lindex $best 1
}

proc new_buffer {cell name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $cell] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Nets take the name of their driver with _net, because a net and an
# instance of one name make SPEF node names ambiguous.
proc new_net {name} {
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    return $net
}

proc centre {points} {
    list [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}] \
        [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
}

# Build each group's own subtree
# A memory behind a clock gate has the gate as its leaf, moved to the
# memory's clock pin. Other sinks are split into clusters, each behind a
# leaf buffer at its centre. A group with a trunk has one more buffer at
# the centre of its leaves, which drives them all. The head of each
# subtree, the trunk or else each leaf, hangs on the nearest tree net for
# now, which only serves to time the subtree.
set nodes [tree_nodes $wclk_root]
set heads {}
foreach group $scheduled {
    set definition [dict get $skew_groups $group]
    set points {}
    set leaves {}
    foreach sink [dict get $group_sinks $group] entry [dict get $group_entries $group] {
        if {[is_gate [$entry getInst]]} {
            set gate [$entry getInst]
            lassign [iterm_xy $sink] x y
            $gate setLocation $x $y
            lappend memory_gates $gate
            lappend leaves [list $x $y $gate [list $sink]]
        } else {
            lappend points [list {*}[iterm_xy $sink] $sink]
        }
    }
    set index 0
    if {[llength $points]} {
        foreach cluster [split_by_place $points [dict get $definition cluster]] {
            set name clkgroup_${group}_$index
            set leaf [new_buffer [dict get $definition leaf] $name {*}[centre $cluster]]
            set net [new_net $name]
            foreach point $cluster { [lindex $point 2] connect $net }
            [$leaf findITerm Y] connect $net
            lappend leaves [list {*}[centre $cluster] $leaf [lmap point $cluster { lindex $point 2 }]]
            incr index
        }
    }
    if {[dict exists $definition trunk]} {
        set name clkgroup_${group}_trunk
        set trunk [new_buffer [dict get $definition trunk] $name {*}[centre $leaves]]
        set net [new_net $name]
        [$trunk findITerm Y] connect $net
        foreach leaf $leaves { [clock_input [lindex $leaf 2]] connect $net }
        lappend heads [list $group $trunk [concat {*}[lmap leaf $leaves { lindex $leaf 3 }]]]
    } else {
        foreach leaf $leaves { lappend heads [list $group [lindex $leaf 2] [lindex $leaf 3]] }
    }
    puts "skew group $group: [llength [dict get $group_sinks $group]] sinks on [llength $leaves] leaves"
}
foreach head $heads {
    set input [clock_input [lindex $head 1]]
    $input connect [nearest_node $nodes {*}[iterm_xy $input]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Mean arrival of a subtree's sinks at SS
proc sink_arrival {sinks} {
    set times [lmap iterm $sinks { arrival [iterm_pin $iterm] SS }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Name of a head for the buffers before it
# A gate's own name holds the hierarchy's separators, so buffers before it
# take a plain form of that name.
proc head_name {head} {
    if {[is_gate $head]} {
        return clkgroup_[string trim [regsub -all {[^A-Za-z0-9]+} [$head getName] _] _]
    }
    $head getName
}

proc delay_name {head} {
    return [head_name $head]_delay
}

# Delay buffers that stand before a head, nearest first

proc delay_chain {head} {
    set chain {}
    set driver [[net_driver [[clock_input $head] getNet]] getInst]
    while {[string match [delay_name $head]* [$driver getName]]} {
        lappend chain $driver
        set driver [[net_driver [[$driver findITerm A] getNet]] getInst]
    }
    return $chain
}

proc add_delay {head count} {
    set input [clock_input $head]
    lassign [iterm_xy $input] x y
    for {set step 0} {$step < $count} {incr step} {
        insert_buffer -buffer_cell $::clock_delay_buffer -load_pins [list [iterm_pin $input]] \
            -buffer_name [delay_name $head] -net_name [delay_name $head]_net -location [list [microns $x] [microns $y]]
    }
}

# Join each subtree where its planned arrival falls
# The subtree's own delay is measured where it hangs now. Among tree nets
# whose drivers stand within the group's reach, the one is taken whose
# arrival, the wire to the head, the own delay and whole delay buffers come
# closest to the plan. Wire is guessed at 0.12 ps/um and a feed buffer at
# one and a half delay steps; the rounds below correct the guesses.
set mean [unscheduled_mean SS]
puts [format "unscheduled wclk mean arrival at SS: %.1f ps" $mean]
set nodes [lmap node $nodes { linsert $node 2 [arrival [iterm_pin [net_driver [lindex $node 0]]] SS] }]
set offsets {}
foreach {group definition} $skew_groups { dict set offsets $group [dict get $definition offset] }
if {![llength $heads]} { puts "no group is scheduled off the tree's mean" }
foreach entry $heads {
    lassign $entry group head sinks
    set target [expr {$mean + [dict get $offsets $group]}]
    set reach [dict get $skew_groups $group reach]
    set input [clock_input $head]
    set own [expr {[sink_arrival $sinks] - [arrival [iterm_pin $input] SS]}]
    set feed_delay [expr {[dict exists $skew_groups $group feed] ? $clock_delay_step * 1.5 : 0.0}]
    lassign [iterm_xy $input] x y
    set best ""
    foreach node $nodes {
        lassign $node net parent time node_x node_y
        set far [distance $node_x $node_y $x $y]
        if {$time eq "" || $far > $reach} continue
        for {set steps 0} {$steps <= 6} {incr steps} {
            set miss [expr {$time + $feed_delay + 0.12 * $far + $own + $steps * $clock_delay_step - $target}]
            set score [expr {abs($miss) + 2 * $steps + 0.05 * $far}]
            if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $net $steps $far $miss] }
        }
    }
    if {$best eq ""} { error "no tree net stands within $reach um of [$head getName]" }
    lassign $best score net steps far miss
    $input disconnect
    if {[dict exists $skew_groups $group feed]} {
        set feed [new_buffer [dict get $skew_groups $group feed] [head_name $head]_feed {*}[iterm_xy [net_driver $net]]]
        set feed_net [new_net [head_name $head]_feed]
        [$feed findITerm A] connect $net
        [$feed findITerm Y] connect $feed_net
        $input connect $feed_net
    } else {
        $input connect $net
    }
    add_delay $head $steps
    puts [format "%s: tree net %s at %.1f um, own delay %.1f ps, %d delay buffers, %+.1f ps from plan" \
        [$head getName] [$net getName] $far $own $steps $miss]
}
detailed_placement
estimate_parasitics -placement

# Input pin by which a subtree hangs on the tree
proc tree_input {head} {
    set feed [$::block findInst [head_name $head]_feed]
    if {$feed ne "NULL"} { return [$feed findITerm A] }
    set chain [delay_chain $head]
    if {[llength $chain]} { return [[lindex $chain end] findITerm A] }
    clock_input $head
}

# Trim each subtree to its plan
# A subtree that comes late loses a delay buffer, or moves up to the parent
# net if it has none. One that comes early gains buffers. Within half a
# buffer of the plan, the head takes the size of clock buffer that lands
# nearest. Every change moves the mean a little, so rounds go on until all
# subtrees stay within the tolerance.
proc head_miss {entry mean} {
    lassign $entry group head sinks
    expr {[sink_arrival $sinks] - $mean - [dict get $::offsets $group]}
}

set parents {}
foreach node $nodes { dict set parents [[lindex $node 0] getName] [lindex $node 1] }
for {set round 0} {$round < $skew_rounds} {incr round} {
    set mean [unscheduled_mean SS]
    set changed 0
    foreach entry $heads {
        lassign $entry group head sinks
        set miss [head_miss $entry $mean]
        if {abs($miss) <= $skew_aim_tolerance} continue
        set chain [delay_chain $head]
        if {$miss < -$clock_delay_step / 2} {
            add_delay $head [expr {max(1, int(round(-$miss / $clock_delay_step)))}]
        } elseif {$miss > $clock_delay_step / 2 && [llength $chain]} {
            set count [expr {min([llength $chain], max(1, int(round($miss / $clock_delay_step))))}]
            set cells [get_cells [lmap inst [lrange $chain 0 [expr {$count - 1}]] { $inst getName }]]
            if {[llength $cells] != $count} { error "cannot find the delay buffers of [$head getName]" }
            remove_buffers $cells
        } elseif {$miss > $clock_delay_step / 2} {
            set input [tree_input $head]
            set parent [dict get $parents [[$input getNet] getName]]
            if {$parent eq ""} {
                delay_tree_root
            } else {
                $input disconnect
                $input connect [$block findNet $parent]
            }
        } elseif {[is_gate $head]} {
            # A gate keeps its size for its slew, so it stays within half a
            # delay step of its plan.
            continue
        } else {
            set current [[$head getMaster] getName]
            set best ""
            foreach cell $clock_buffers {
                $head swapMaster [$db findMaster $cell]
                estimate_parasitics -placement
                set trial [head_miss $entry $mean]
                if {$best eq "" || abs($trial) < abs([lindex $best 0])} { set best [list $trial $cell] }
            }
            $head swapMaster [$db findMaster [lindex $best 1]]
            estimate_parasitics -placement
            if {[lindex $best 1] eq $current} continue
        }
        incr changed
        puts [format "trim round %d: %s was %+.1f ps from plan" $round [$head getName] $miss]
    }
    if {!$changed} break
    detailed_placement
    estimate_parasitics -placement
}
set mean [unscheduled_mean SS]
foreach entry $heads {
    lassign $entry group head sinks
    puts [format "%s: %s, %d delay buffers, %+.1f ps from plan" [$head getName] [[$head getMaster] getName] \
        [llength [delay_chain $head]] [head_miss $entry $mean]]
}

# Balance the fclk tree with wclk
# In scan shift, sclk drives both trees, so the fclk tree is delayed behind
# its root until its registers' mean arrival in shift mode meets that of the
# unscheduled wclk registers.
set fclk_pins {}
foreach pin [all_registers -rise_clock fclk -edge_triggered -clock_pins] {
    if {[regexp {^(DFF|SDF)} [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]} { lappend fclk_pins $pin }
}
proc shift_mean {pins} {
    set times [lmap pin $pins { arrival $pin shift_SS sclk }]
    if {"" in $times} { error "a register has no sclk arrival in shift mode" }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
set fclk_mux [$block findInst [dict get $clock_roots fclk]]
set fclk_location [lmap value [iterm_xy [$fclk_mux findITerm Y]] { microns $value }]
for {set round 0} {$round < 2 * $skew_rounds} {incr round} {
    set gap [expr {[shift_mean $unscheduled] - [shift_mean $fclk_pins]}]
    puts [format "fclk registers %.1f ps before the unscheduled wclk registers in shift mode at SS" $gap]
    if {$gap < $clock_delay_step / 2} break
    insert_buffer -buffer_cell $clock_delay_buffer -net [get_nets [[[$fclk_mux findITerm Y] getNet] getName]] \
        -buffer_name clkfclk_delay -net_name clkfclk_delay_net -location $fclk_location
    estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

# Keep the tree as built
# Repair sizes and rebuilds cells that were put in by hand, which would undo
# the schedule. Every buffer that drives a clock is kept.
set tree_cells {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {[sta::is_clock [iterm_pin [$inst findITerm Y]]]} { lappend tree_cells $inst }
}
lappend tree_cells {*}$sclk_cells {*}$memory_gates
set_dont_touch [get_cells [lmap inst $tree_cells { $inst getName }]]
set tree_area 0.0
foreach inst $tree_cells { set tree_area [expr {$tree_area + [master_area [$inst getMaster]]}] }
puts [format "clock tree: %d buffers and memory clock gates, %.1f um2" [llength $tree_cells] $tree_area]

# Constraints against the built tree
# Port budgets now count from the registers' mean arrival, in both modes.
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
set_mode func
estimate_parasitics -placement

# Report the schedule
set mean_ss [unscheduled_mean SS]
set mean_ff [unscheduled_mean FF]
puts [format "unscheduled wclk mean arrival: SS %.1f ps, FF %.1f ps" $mean_ss $mean_ff]
foreach {group definition} $skew_groups {
    set sinks [dict get $group_sinks $group]
    set ss [expr {[tcl::mathop::+ {*}[lmap iterm $sinks { arrival [iterm_pin $iterm] SS }]] / [llength $sinks]}]
    set ff [expr {[tcl::mathop::+ {*}[lmap iterm $sinks { arrival [iterm_pin $iterm] FF }]] / [llength $sinks]}]
    puts [format "skew group %s: offset %.1f ps at SS (plan %d), %.1f ps at FF" $group [expr {$ss - $mean_ss}] \
        [dict get $definition offset] [expr {$ff - $mean_ff}]]
}
report_clock_latency -clock wclk
report_clock_latency -clock fclk
report_worst_slack -max
report_tns -max
set cts_wns [scene_slack SS max]
set cts_tns [sta::total_negative_slack -max]

# Repair setup, then hold
# Both corners and both modes are loaded, so setup binds at SS and hold at
# FF, in either mode.
repair_design
repair_timing -setup -setup_margin $setup_margin
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getName] ne $tap_cell} { set cell_area [expr {$cell_area + [master_area $master]}] }
}
repair_timing -hold -hold_margin $hold_margin
set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    incr hold_count
    set hold_area [expr {$hold_area + [master_area [$inst getMaster]]}]
}
puts [format "hold repair: %d cells, %.1f um2, %.1f%% of standard-cell area" $hold_count $hold_area [expr {100 * $hold_area / $cell_area}]]
detailed_placement
global_connect
check_placement -verbose

# Report at both corners
estimate_parasitics -placement
file mkdir $build/cts
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded > $build/cts/setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded > $build/cts/hold.rpt
report_clock_skew > $build/cts/skew.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
set lines [list "# Clock tree at estimated wires; setup at SS, hold at FF; tns over both modes" \
    [format "wns_before_repair_ps %.1f" $cts_wns] \
    [format "tns_all_before_repair_ps %.1f" $cts_tns] \
    [format "wns_ps %.1f" [scene_slack SS max]] \
    [format "hold_wns_ps %.1f" [scene_slack FF min]] \
    [format "shift_wns_ps %.1f" [scene_slack shift_SS max]] \
    [format "shift_hold_wns_ps %.1f" [scene_slack shift_FF min]] \
    [format "tns_all_ps %.1f" [sta::total_negative_slack -max]] \
    [format "hold_tns_all_ps %.1f" [sta::total_negative_slack -min]] \
    [format "hold_buffers %d" $hold_count] \
    [format "hold_buffer_area_um2 %.1f" $hold_area] \
    [format "hold_buffer_share_pct %.2f" [expr {100 * $hold_area / $cell_area}]] \
    [format "tree_buffers %d" [llength $tree_cells]] \
    [format "tree_area_um2 %.1f" $tree_area] \
    [format "wclk_mean_ss_ps %.1f" $mean_ss] \
    [format "wclk_mean_ff_ps %.1f" $mean_ff]]
# Offsets of the saved stage, which the offset table must repeat
set mean_ss [unscheduled_mean SS]
foreach {group definition} $skew_groups {
    set sinks [dict get $group_sinks $group]
    set ss [expr {[tcl::mathop::+ {*}[lmap iterm $sinks { arrival [iterm_pin $iterm] SS }]] / [llength $sinks]}]
    lappend lines [format "offset_%s_ss_ps %.1f" $group [expr {$ss - $mean_ss}]]
}
set summary [open $build/cts/summary.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
if {$hold_area > $hold_buffer_budget * $cell_area} {
    error [format "hold buffers take %.1f um2, over %.0f%% of the standard-cell area" $hold_area [expr {100 * $hold_buffer_budget}]]
}

save_stage cts
write_def $build/cts/$design.def
write_verilog -remove_cells [list $tap_cell] $build/cts/$design.v
