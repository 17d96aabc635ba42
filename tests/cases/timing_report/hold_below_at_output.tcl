# Hold at an output port, 20 ps below the sign-off
# Lowers the minimum output delay of the tap or verdict output with the
# least hold slack, so that this session's worst hold path ends at that
# port, 20 ps below the sign-off's worst hold. The report must fail on it:
# the reference register's early-to-late spread widens only setup, and hold
# is allowed 10 ps either way.
set case_theirs [signoff_worst $signoff/timing/$mode/$corner/hold.rpt]
proc case_output_hold {ports} {
    set ends [find_timing_paths -to $ports -path_delay min -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { error "case: no hold path to [llength $ports] outputs" }
    set end [lindex [lsort -real -index 1 [lmap end $ends { list $end [get_property $end slack] }]] 0 0]
    list [get_ports [get_full_name [get_property $end endpoint]]] [get_property $end slack]
}
lassign [case_output_hold $tap_outputs] case_port case_slack
set case_target [expr {$case_theirs - 20.0}]
set_output_delay {*}$wclk_ports -min [expr {$case_target - $case_slack}] $case_port
lassign [case_output_hold $case_port] -> case_now
if {abs($case_now - $case_target) > 0.5} {
    error [format "case: %s reads %.1f ps of hold slack, not %.1f" [get_full_name $case_port] $case_now $case_target]
}
puts [format "timing report: case: %s hold slack %.1f ps, the sign-off's worst hold %.1f ps" \
    [get_full_name $case_port] $case_now $case_theirs]
