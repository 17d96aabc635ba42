# Failing setup paths by class and unit, and the register loops among them

source flow/common.tcl

# Read one stage at the slow corner
# A placed stage is timed on placement parasitics with ideal clocks, as the
# skew analysis is; a routed one on the parasitics that GRADE_SPEF names,
# with its tree.
set stage $::env(GRADE_STAGE)
foreach lib $slow_libs { read_liberty $lib }
read_db $build/$stage/$design.odb
if {[info exists ::env(GRADE_SPEF)] && $::env(GRADE_SPEF) ne ""} {
    if {![file readable $::env(GRADE_SPEF)]} { error "cannot read $::env(GRADE_SPEF)" }
    set ::clock_tree_built 1
    read_spef $::env(GRADE_SPEF)
    set parasitics "extracted ($::env(GRADE_SPEF))"
} else {
    source $rc_script
    estimate_parasitics -placement
    set parasitics "placement estimate, ideal clocks"
}
read_sdc $func_sdc
if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
set period [get_property [get_clocks wclk] period]
puts "grade timing: $stage at SS, wclk $period ps, $parasitics"

# Name the unit of a register or a port
proc unit_of {pin} {
    if {[$pin is_top_level_port]} { return port }
    set name [get_full_name [$pin instance]]
    if {[regexp {^(u_[A-Za-z0-9_]+)[.]} $name -> unit]} { return $unit }
    return top
}

# Sort a failing path into its class
# Ports go first, then memories, clock gate enables and crossings; other
# paths go by the unit of their capture register.
proc path_class {start stop launch capture} {
    if {[$start is_top_level_port] || [$stop is_top_level_port]} { return ports }
    foreach pin [list $start $stop] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { return memories }
    }
    if {[string match ICG* [get_property [$stop instance] ref_name]]} { return "clock gate enables" }
    if {$launch ne $capture} { return crossings }
    if {$capture eq "fclk"} { return configuration }
    return logic
}

# Collect every failing endpoint's worst path
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
puts "grade timing: [llength $ends] failing setup endpoints"
set rows {}
set failing {}
foreach end $ends {
    set start [get_property $end startpoint]
    set stop [get_property $end endpoint]
    set slack [get_property $end slack]
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    set launch [expr {$launch in {"" NULL} ? "" : [get_name $launch]}]
    set capture [expr {$capture in {"" NULL} ? "" : [get_name $capture]}]
    set class [path_class $start $stop $launch $capture]
    set unit [unit_of $stop]
    if {$unit eq "port"} { set unit [unit_of $start] }
    set key [list $class $unit]
    if {![dict exists $rows $key]} { dict set rows $key [list 0 0.0 "" ""] }
    lassign [dict get $rows $key] count worst worst_start worst_stop
    incr count
    if {$slack < $worst} {
        set worst $slack
        set worst_start [get_full_name $start]
        set worst_stop [get_full_name $stop]
    }
    dict set rows $key [list $count $worst $worst_start $worst_stop]
    if {![$start is_top_level_port] && ![$stop is_top_level_port]} {
        lappend failing [list [get_full_name [$start instance]] [get_full_name [$stop instance]] $slack $class $unit]
    }
}

# Report the classes, worst first
puts [format "%-20s %-14s %6s %9s  %s" class unit count worst_ps "worst path"]
foreach key [lsort -command {apply {{a b} {
    expr {[lindex [dict get $::rows $a] 1] < [lindex [dict get $::rows $b] 1] ? -1 : 1}
}}} [dict keys $rows]] {
    lassign $key class unit
    lassign [dict get $rows $key] count worst worst_start worst_stop
    puts [format "%-20s %-14s %6d %9.1f  %s -> %s" $class $unit $count $worst $worst_start $worst_stop]
}

# Find the loops among the failing register paths
# A loop of two registers A -> B -> A closes when the two slacks add up to
# at least zero, since an offset moves slack from one arc to the other but
# never changes their sum. A self loop has one arc, and no offset helps it.
set loops {}
set seen {}
foreach item $failing {
    lassign $item from to slack class unit
    if {$from eq $to} {
        lappend loops [list self $from $from $slack $slack $unit]
        continue
    }
    set pair [lsort [list $from $to]]
    if {$pair in $seen} continue
    lappend seen $pair
    set back [find_timing_paths -path_delay max -group_path_count 1 -from [get_cells $to] -to [get_cells $from]]
    if {![llength $back]} continue
    set back_slack [get_property [lindex $back 0] slack]
    if {$slack + $back_slack < 0} {
        lappend loops [list pair $from $to $slack [expr {$slack + $back_slack}] $unit]
    }
}
puts "grade timing: [llength $loops] register loops that no offset closes"
puts [format "%-5s %-10s %9s %9s  %s" kind unit slack_ps loop_ps registers]
foreach loop [lsort -real -index 4 $loops] {
    lassign $loop kind from to slack sum unit
    puts [format "%-5s %-10s %9.1f %9.1f  %s -> %s" $kind $unit $slack $sum $from $to]
}
