# Functional mode constraints (ps, fF)

# wclk period
# The block has two speed grades on one layout: the line clock (964.5 ps)
# and the faster grade (876.8 ps). Each sign-off configuration sets
# WCLK_PERIOD_PS for both modes, and make sets it for the layout, which is
# built at the faster grade's. Every bound tied to a wclk period takes it;
# the port budgets stay in ps, since the neighbours' delays at the pins do
# not shrink with the clock.
if {![info exists ::env(WCLK_PERIOD_PS)]} { error "func.sdc: WCLK_PERIOD_PS is not set" }
set wclk_period $::env(WCLK_PERIOD_PS)

# Clocks
create_clock -name wclk -period $wclk_period [get_ports wclk]
create_clock -name fclk -period 1250 [get_ports fclk]
set_clock_uncertainty -setup 29 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Hold test_mode at 0 so that both clock muxes select wclk and fclk, the
# clock gates follow their enables and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en at 0 because every scan flip-flop captures its functional
# input outside scan shift.
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set wclk_ports [at_mean_arrival wclk]
set fclk_ports [at_mean_arrival fclk]

# Soft input from the equalizer
set rx_inputs [get_ports {rx_soft[*] rx_valid}]
set_input_delay {*}$wclk_ports -max 390 $rx_inputs
set_input_delay {*}$wclk_ports -min 0 $rx_inputs

# Aligned words to the decoder
set dec_outputs [get_ports {dec_soft[*] dec_valid dec_start dec_frame}]
set_output_delay {*}$wclk_ports -max 430 $dec_outputs
set_output_delay {*}$wclk_ports -min 0 $dec_outputs

# Taps and verdict to the equalizer
set tap_outputs [get_ports {tap_coef[*] tap_valid tap_restored vrd_valid vrd_clean vrd_ffe_hold vrd_locked}]
set_output_delay {*}$wclk_ports -max 480 $tap_outputs
set_output_delay {*}$wclk_ports -min 0 $tap_outputs

# Fabric configuration stream
set cfg_inputs [get_ports {cfg_in_data[*] cfg_in_valid cfg_out_ready}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_data[*] cfg_out_valid}]
set_input_delay {*}$fclk_ports -max 500 $cfg_inputs
set_input_delay {*}$fclk_ports -min 0 $cfg_inputs
set_output_delay {*}$fclk_ports -max 500 $cfg_outputs
set_output_delay {*}$fclk_ports -min 0 $cfg_outputs

# Crossings between wclk and fclk
# The only paths between the two clocks are the Gray pointers of the two
# configuration FIFOs, which enter two-stage synchronizers, and the FIFO
# entries, which the other side reads in place once their pointer has
# arrived. Bound each direction to one wclk period, so that the bits of a
# pointer arrive within one cycle of each other and an entry settles before
# its pointer does, and drop hold, which the synchronizers absorb.
set_max_delay $wclk_period -ignore_clock_latency -from [get_clocks wclk] -to [get_clocks fclk]
set_max_delay $wclk_period -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks wclk]
set_false_path -hold -from [get_clocks wclk] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks wclk]

# Resets
# wrst_n and frst_n are asynchronous and reach only the first stages of
# their reset synchronizers, one in each domain. Bound them to one wclk
# period and drop hold, because each synchronizer takes the reset on its
# own clock edge.
set resets [get_ports {wrst_n frst_n}]
set_max_delay $wclk_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Scan ports
# The scan ports carry no data while scan_en is 0, and have no budget in
# this mode. Bound them to one wclk period like asynchronous ports, so that
# no path through them is left open, and drop their hold.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_max_delay $wclk_period -ignore_clock_latency -from $scan_inputs
set_max_delay $wclk_period -ignore_clock_latency -to $scan_outputs
set_false_path -hold -from $scan_inputs
set_false_path -hold -to $scan_outputs
