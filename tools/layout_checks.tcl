# Layout checks with laypnr

source flow/common.tcl
set stage $::env(CHECK_STAGE)
set mode $::env(CHECK_MODE)
# Where the list of unconstrained endpoints goes: the stage's folder unless
# CHECK_OUT names another
set out $build/$stage
if {[info exists ::env(CHECK_OUT)] && $::env(CHECK_OUT) ne ""} { set out $::env(CHECK_OUT) }
file mkdir $out

read_libraries
read_db $build/$stage/$design.odb
# The mode's constraints, or the copy that CHECK_SDC names
set sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} { set sdc $::env(CHECK_SDC) }
read_sdc $sdc
source $rc_script
estimate_parasitics -placement

# Find unconstrained endpoints
# check_setup also lists endpoints that only a set_max_delay reaches, such
# as the first stage of a reset synchronizer. Those count as timed when a
# bounded path ends there.
proc open_endpoints {report} {
    check_setup -verbose -unconstrained_endpoints > $report
    set file [open $report]
    set lines [split [read $file] \n]
    close $file
    set open {}
    foreach line $lines {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set endpoint [get_pins -quiet $name]
        if {![llength $endpoint]} { set endpoint [get_ports $name] }
        set ends [find_timing_paths -to $endpoint -path_delay max -group_path_count 1]
        if {![llength $ends] || [[lindex $ends 0] is_unconstrained]} { lappend open $name }
    }
    return $open
}

# Judge the run
# Both modes are judged alike: no unconstrained endpoint, every register
# clocked, every supply net whole and the placement legal. In shift,
# test_mode at 1 forces the clock gates open and laypnr's timer passes sclk
# through them, so the registers behind them are clocked and timed there.
set open [open_endpoints $out/unconstrained_$mode.txt]
if {[llength $open]} {
    error "[llength $open] unconstrained endpoints in $mode, such as [lrange $open 0 4]"
}
check_run -last {clocked power_grid placement}
puts "$stage $mode: checked"
