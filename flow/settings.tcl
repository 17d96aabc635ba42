# Flow settings

set design fsync
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

# Kit views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} { file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeram7_64x28}
set macro_lefs [lmap macro $macro_masters { file join $platform lef $macro.lef }]
set slow_libs {}
foreach vt {LVT RVT SLVT} {
    lappend slow_libs {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]]
}
lappend slow_libs {*}[lmap macro $macro_masters { file join $platform lib NLDM $macro.lib }]
set rc_script $platform/setRC.tcl
set tracks_script $platform/openRoad/make_tracks.tcl
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/shift.sdc"}]

# Cells
# The platform bars the smallest drive strengths to ease congestion, and
# scan and clock gate cells are placed by the flow alone.
set dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* SDFL* DFFL* DHL* DLL* ICG*}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set row_height 0.270
set site_width 0.054

# Floorplan
# Targets of the specification. The aspect ratio and the frozen outline are
# each layout's own (flow/layouts/).
set utilization 0.53
set die_margin 1.080
set macro_halo 2.0
set macro_channel 10.0
set snapshot_gap 10.0
# Allowances for what comes after synthesis, which the floorplan counts into
# the planned utilization, as shares of the synthesized
# standard-cell area: repair at placement, then hold repair after the tree.
# The clock tree is counted as one BUFx4 for every ten clock sinks.
set repair_allowance 0.04
set hold_allowance 0.02
set tree_sinks_per_buffer 10

# Pins
# Each layer that takes pins, with its track offset and pitch and the pin's
# width and length; each layout names its edges' layers and pin order.
set pin_tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}
set pin_sizes {M4 {0.024 0.084} M5 {0.024 0.084} M6 {0.032 0.070} M7 {0.032 0.070}}
set pin_corner_space 2.0

# Power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.544 pitch 10.8 offset 2.0}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 1.0}
# pdngen puts the M6 to M7 via cuts 34 nm apart, and the kit asks for 45.
set m6_m7_cut_pitch {0.078 0.078}

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
# Inputs whose nearest load is farther than this get a buffer at the pin
set pin_buffer_distance 50.0
set pin_buffer_cell BUFx4_ASAP7_75t_R
# test_mode buffers of the hold-buffer channels and the repeaters that
# feed them, at most test_mode_hop (um, Manhattan) apart
set test_mode_buffer_cell BUFx4_ASAP7_75t_R
set test_mode_hop 50.0

# Scan
# Chains per clock domain, numbered in this order: chains 0 to 14 shift
# wclk flip-flops and chain 15 the fclk side of the configuration FIFOs.
set scan_chains {wclk 15 fclk 1}
# Clock groups in the order that chains visit them, each with patterns of
# its flip-flops; "other" takes the flip-flops of no group. Chains go from
# the latest clock to the earliest, so that no step between groups captures
# on a later clock than it launches, which would cost hold. S3 and S4 are
# planned on the tree's mean, so their place in the order costs nothing.
set scan_groups {
    other {}
    S4 {u_hunt.state_q* u_hunt.offset_q*}
    S3 {u_synd.stage_block* u_synd.shift_sel_*}
}

# Fast corner
# The kit has two fast views of the RVT simple cells. The first of each
# family is read, which is the release that the slow and typical views share.
set fast_libs {}
foreach vt {LVT RVT SLVT} {
    set families {}
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_FF_nldm_*.lib*]] {
        regsub {_nldm_.*$} [file tail $lib] {} family
        if {$family in $families} continue
        lappend families $family
        lappend fast_libs $lib
    }
}
lappend fast_libs {*}[lmap macro $macro_masters { file join $platform lib NLDM $macro.lib }]
set extraction_rules $platform/rcx_patterns.rules

# Clock tree
# Trunks run on M5 to M7 and are estimated on M5 (19 ohm/um), not at the
# platform's 51 ohm/um. Every clock cell is LVT.
set clock_tree_layers M5-M7
set clock_wire_layer M5
set clock_roots {wclk u_wclk_mux.u_mux fclk u_fclk_mux.u_mux}
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_delay_step 24
# The register tree hangs on the root with no delay buffer ahead of it: at
# 876.8 ps one BUFx2 put the latest sink at 353.4 ps, and without it the
# memories still reach their offset at about 230 ps.
set clock_root_delay 0
# Each scheduled group is taken off the wclk tree before it is built and
# joined to a tree net within "reach" microns where the planned arrival
# falls. A memory's leaf is its own clock gate, moved to its clock pin;
# flip-flops are split by place into clusters of at most "cluster" sinks,
# each behind a "leaf" buffer. The hold-buffer memories stand too far from
# the early part of the tree, so their gates share a trunk buffer, fed by a
# buffer that stands at the tree net and keeps the long wire off it.
# Offsets are in ps at SS against the mean arrival of the registers in no
# group. Groups planned at 0 ps stay on the tree and are only measured.
# Memories are matched by master, flip-flops by instance name.
set skew_groups {
    S1 {kind macro match {fakeram_256x128} offset -75
        trunk BUFx12_ASAP7_75t_L feed BUFx12_ASAP7_75t_L reach 130
        path "Hold-buffer memories: read data to the tap engine, write data and address in"}
    S2 {kind macro match {fakeram7_64x256 fakeram7_64x28} offset -75 reach 90
        path "Snapshot memories: stored taps and tags out, new sets in"}
    S3 {kind flops match {u_synd.stage_block* u_synd.shift_sel_*} offset 0
        path "Syndrome checker staging and shift select, into the rotation and accumulation"}
    S4 {kind flops match {u_hunt.state_q* u_hunt.offset_q*} offset 0
        path "Hunter state and offset, to the scorers' group select and the shifter"}
}
# Each subtree is aimed within the tolerance (ps) in at most so many rounds.
set skew_aim_tolerance 5
set skew_rounds 8

# Skew limits of the hand-off table (ps, SS)
set skew_plan_tolerance 20
set skew_offset_limit 100
set insertion_limit 350
set unscheduled_skew_limit 80

# Repair after the tree
set setup_margin 0
set hold_margin 5
set hold_buffer_budget 0.10

# Routing
# Global routing keeps a quarter of each layer's tracks free for the
# detailed router, as the platform does. Detailed routing starts only when
# timing at global route is within these floors (ps).
set global_route_adjustment 0.25
set route_setup_floor -20
set route_hold_floor -5

# Finish
# Gaps take fillers of their neighbours' threshold flavour.
set filler_cells {}
foreach vt {L R SL} { lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }

# Spares
# Each cluster holds these cells, two tie-low cells (one for the gates'
# inputs, one for the flip-flop's) and a tie-high cell. Clusters stand on a
# grid over the rows, and more are added until every register is within
# reach (um, Manhattan). The floorplan's allowance counts at most
# spare_clusters of them. Release 1.2 needed 48; the release 1.3 netlist,
# placed at four threads, needs 51.
set spare_cells {
    INVx2_ASAP7_75t_R 2
    BUFx2_ASAP7_75t_R 2
    BUFx4_ASAP7_75t_R 2
    NAND2x1_ASAP7_75t_R 2
    NOR2x1_ASAP7_75t_R 2
    AOI21x1_ASAP7_75t_R 1
    OAI21x1_ASAP7_75t_R 1
    XOR2x2_ASAP7_75t_R 1
    XNOR2x2_ASAP7_75t_R 1
    SDFHx1_ASAP7_75t_R 1
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_pitch 27.0
set spare_reach 30.0
set spare_clusters 52
# A change takes the nearest free spare of its type within this distance
# (um, Manhattan) of its loads' centre.
set spare_eco_reach 60.0

# Layout
# The one netlist has two layouts: release 3.0's outline ("release") and the
# corner derivative ("corner"). LAYOUT names the one built, and its file in
# flow/layouts/ sets its outline, memory plan, pins and skew groups.
set layout [expr {[info exists ::env(LAYOUT)] && $::env(LAYOUT) ne "" ? $::env(LAYOUT) : "release"}]
if {![file exists flow/layouts/$layout.tcl]} { error "no settings for layout '$layout' in flow/layouts" }
source flow/layouts/$layout.tcl
