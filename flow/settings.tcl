# Layout settings

# Inputs
set design tce_top
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set run_dir [expr {[info exists ::env(FLOW_RUN_DIR)] ? $::env(FLOW_RUN_DIR) : "$build_dir/flow/main"}]
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "$build_dir/synth/tce_top.v"}]
set sdc_func [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/tce_func.sdc"}]
set sdc_shift [expr {[info exists ::env(FLOW_SDC_SHIFT)] ? $::env(FLOW_SDC_SHIFT) : "constraints/tce_shift.sdc"}]
set kit_paths [expr {[info exists ::env(FLOW_KIT)] ? $::env(FLOW_KIT) : "$build_dir/kit/kit.tcl"}]

# Floorplan
# The outline is fixed at the RTL freeze. The specification derives it from
# the cell area at 56% utilization; the floorplan check holds the utilization
# that results within half a point of that.
set die_width 318.6
set die_height 159.3
set core_utilization 56.0
set core_margin 1.08
set site_name asap7sc7p5t
set staging_master fakeram7_128x64
set rob_master fakeregfile_128x64
set staging_pattern {g_bank\[(\d+)\]\S*g_column\[(\d+)\]}
set rob_pattern {g_buffer\[(\d+)\]}
set staging_channel 12.0
set check_channel 9.5
set rob_channel 7.3
set south_band 42.0
set tier_gap 4.32
set staging_bank_gap 0.096
set macro_unit_gap 0.3
set macro_pin_layer M5
set macro_pin_track_gap 0.020
set macro_pin_below_layer M3
set macro_pin_width 0.024
set macro_pin_clearance 0.004
set macro_halo_x 1.08
set macro_halo_y 0.54
set macro_grid_x 0.054
set macro_grid_y 2.16
set row_min_width 2.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set pin_layers {M3 M5}
set pin_length 0.108
set clock_layer M5
set pin_track_step 2

# Power grid
set pdn_rail_width 0.018
# VSS straps on M5 stand midway between VDD straps, so the via stacks down to
# the rails of the two nets take M4 tracks in different gcell columns.
set pdn_m5 {width 0.12 spacing 2.58 pitch 5.4 offset 0.3}
set pdn_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set pdn_m7 {width 0.576 spacing 0.32 pitch 10.8 offset 2.0}
set pdn_m67_cut_pitch {0.34 0.08}
set strap_share_limit 20.0

# Scan
set scan_swap_from {^DFFHQN(x[123])_(ASAP7_75t_[LRS]+)$}
set scan_swap_to {SDFH\1_\2}
set scan_chain_ports 64
set scan_chain_limit 400
set scan_clocks {clk_eng clk_ctl}
set reset_ports {rst_eng_n rst_ctl_n}

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set port_register_reach 40.0
set port_chain_reach 5.0
# A scan flop covers three of the seven M2 tracks of its row across its width.
# Side by side in the south band, flops left the gcell edges there the least
# horizontal capacity, and every edge that global routing left over its
# capacity held some (route-7). A free site on each side spreads them out.
set flop_padding_masters SDFH*
set flop_padding_sites 1
set port_buffer_cell BUFx4_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFL* SDFL* DFFASRHQNx1* ICGx*DC*}
set setup_margin 0.0

# Clock tree
set clock_wire_layer M5
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_max_skew 20

# Aim the tree at 50 ps of slew at its sinks. With the builder's own aim, a
# leaf net that fed 12 clock gates across 90 um reached 78 ps at TT, over the
# 60 ps that ASAP7 allows at a clock pin.
set cts_max_slew 50
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_gate_pattern ICGx*
set port_skew_limit 30.0
set port_skew_share 0.05
set clock_slew_limit 60.0

# Repair behind the tree
set post_tree_setup_margin 10.0
set hold_margin 10.0

# Hold uncertainty at the macro clock pins while the flow repairs, the SDC's
# 8 ps and a guard of 7 ps. The layout tool's own extraction reads about 12%
# more wire capacitance than sign-off's, so hold at the macro inputs came out
# 2.5 ps better in the median and up to 11 ps better than in sign-off (route-7).
# The guard applies to repairs only, never to the final reports.
set macro_clock_pins {clk wclk rclk}
set macro_hold_uncertainty 15.0
set slew_margin 10
set cap_margin 10

# Global and detailed routing
set groute_adjustments {M2-M3 0.25 M4-M7 0.10}
set groute_setup_margin 5.0
set droute_end_iteration 64
set filler_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}

# Slew of the routed wires as sign-off times it, against the cells' default
# max_transition at SS
set cell_slew_limit 320.0
set slew_check_threads 4

# Final reports
# Timing is reported on the wires as sign-off extracts them, with the
# platform's rules, so the flow's figures predict sign-off's.
set report_rcx_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
