# Port register skew by edge

source flow/common.tcl

set corner $::env(SKEW_CORNER)
if {$corner ni {SS FF}} { error "SKEW_CORNER is '$corner', not SS or FF" }
set signoff $build/signoff_full
if {[info exists ::env(TIMING_SIGNOFF)] && $::env(TIMING_SIGNOFF) ne ""} { set signoff $::env(TIMING_SIGNOFF) }
set spef $signoff/parasitics/$corner.spef
set def $build/final/$design.def
foreach file [list $def $spef $func_sdc] {
    if {![file readable $file]} { error "cannot read $file" }
}
set limit [expr {0.05 * $::env(WCLK_PERIOD_PS)}]
if {[info exists ::env(PORT_SKEW_LIMIT)] && $::env(PORT_SKEW_LIMIT) ne ""} { set limit $::env(PORT_SKEW_LIMIT) }
set out $build/port_skew
file mkdir $out
file delete $out/$corner.rst
puts "port skew: func at $corner, wclk $::env(WCLK_PERIOD_PS) ps, $spef, limit [format %.1f $limit] ps"

# Read the layout at one corner
foreach lib [expr {$corner eq "SS" ? $slow_libs : $fast_libs}] { read_liberty $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $def
set ::clock_tree_built 1
source tools/timer_settings.tcl
read_spef $spef
read_sdc $func_sdc
set block [ord::get_db_block]

# Name the edge of each pin
set die [$block getDieArea]
proc edge_of {bterm} {
    global die
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} { error "[$bterm getName] has no placed pin" }
    set distances [list south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
    lindex [lsort -real -stride 2 -index 1 $distances] 0
}

# Collect the wclk registers at each port
# An input's registers are the flip-flops that its paths end at, an
# output's the flip-flops that its paths start from; memories and ports
# are left out, as the port budgets count from flip-flops.
set registers {}
set edges {}
foreach port [get_ports {rx_* dec_* tap_* vrd_*}] {
    set name [get_full_name $port]
    set edge [edge_of [$block findBTerm $name]]
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        set inst [get_property $pin instance]
        set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
        if {$clock_pin eq ""} continue
        dict set registers [get_full_name $clock_pin] $edge
    }
    dict incr edges $edge 0
}
if {![dict size $registers]} { error "no port register found" }

# Measure each register's clock arrival
set arrivals {}
dict for {pin edge} $registers {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $arrival]} { error "no clock arrival at $pin" }
    dict set arrivals $pin $arrival
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / double([dict size $arrivals])}]

# Report each edge against the mean of all port registers
# The skew of an edge is its register farthest from that mean, the one
# mean that the port budgets count from.
set report [open $out/$corner.rst w]
puts $report "Port register skew at $corner, func, wclk $::env(WCLK_PERIOD_PS) ps, sign-off parasitics. Times in ps."
puts $report ""
set rule "=====  =========  =========  =========  =======  =====  ======"
puts $report $rule
puts $report [format "%-5s  %-9s  %-9s  %-9s  %-7s  %-5s  %s" Edge Registers Earliest Latest Skew Limit Result]
puts $report $rule
set failed 0
set total_skew 0.0
foreach edge [lsort [dict keys $edges]] {
    set values {}
    dict for {pin where} $registers {
        if {$where eq $edge} { lappend values [dict get $arrivals $pin] }
    }
    if {![llength $values]} { error "no port register found on the $edge edge" }
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    set skew [expr {max($latest - $mean, $mean - $earliest)}]
    set total_skew [expr {max($total_skew, $skew)}]
    set result [expr {$skew <= $limit ? "PASS" : "FAIL"}]
    if {$result eq "FAIL"} { incr failed }
    set line [format "%-5s  %-9d  %-9.1f  %-9.1f  %-7.1f  %-5.1f  %s" $edge [llength $values] \
        [expr {$earliest - $mean}] [expr {$latest - $mean}] $skew $limit $result]
    puts $report $line
    puts "port skew: $line"
}
puts $report $rule
puts $report ""
puts $report [format "Earliest and latest are against the mean arrival of all %d port registers, %.1f ps." \
    [dict size $arrivals] $mean]
close $report
puts [format "port skew: %d port registers, mean arrival %.1f ps, worst %.1f ps, table in %s" \
    [dict size $arrivals] $mean $total_skew $out/$corner.rst]
puts "port skew: [expr {$failed ? "FAIL" : "PASS"}] at $corner"
if {$failed} { exit 1 }
