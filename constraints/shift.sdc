# Scan shift mode constraints (ps, fF)

# wclk period
# Set for both modes by each grade's sign-off configuration and by make for
# the layout (see func.sdc); it bounds the functional ports below.
if {![info exists ::env(WCLK_PERIOD_PS)]} { error "shift.sdc: WCLK_PERIOD_PS is not set" }
set wclk_period $::env(WCLK_PERIOD_PS)

# Clocks
# sclk reaches both clock roots through the clock muxes, so every scan
# flip-flop of either domain shifts on it.
create_clock -name sclk -period 10000 [get_ports sclk]
set_clock_uncertainty -setup 29 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Hold test_mode at 1 so that both clock muxes select sclk, the clock gates
# are forced open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en at 1 because every scan flip-flop loads its scan input
# during shift.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memories have a typical view only, so their arcs carry twice the derate.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

# Scan ports
source /opt/signoff/sdc.tcl
set sclk_ports [at_mean_arrival sclk]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$sclk_ports -max 2000 $scan_inputs
set_input_delay {*}$sclk_ports -min 0 $scan_inputs
set_output_delay {*}$sclk_ports -max 2000 $scan_outputs
set_output_delay {*}$sclk_ports -min 0 $scan_outputs

# Functional ports
# Data on the functional ports and the resets is not used during shift,
# because scan_en selects the scan input of every scan flip-flop, and these
# ports have no budget in this mode. Bound them to one wclk period like
# asynchronous ports, so that no path through them is left open, and drop
# their hold.
set functional_inputs [get_ports {rx_soft[*] rx_valid cfg_in_data[*] cfg_in_valid cfg_out_ready wrst_n frst_n}]
set functional_outputs [get_ports {dec_soft[*] dec_valid dec_start dec_frame tap_coef[*] tap_valid tap_restored
    vrd_valid vrd_clean vrd_ffe_hold vrd_locked cfg_in_ready cfg_out_data[*] cfg_out_valid}]
set_max_delay $wclk_period -ignore_clock_latency -from $functional_inputs
set_max_delay $wclk_period -ignore_clock_latency -to $functional_outputs
set_false_path -hold -from $functional_inputs
set_false_path -hold -to $functional_outputs
