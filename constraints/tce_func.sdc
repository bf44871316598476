# Sindoro-TCE functional mode (ps, fF)

# clocks
create_clock -name clk_eng -period 714 [get_ports clk_eng]
# clk_ctl is divided from clk_eng outside the block: its rising edges fall on every second rising
# edge of clk_eng, and the two are timed together as synchronous clocks.
create_clock -name clk_ctl -period 1428 -waveform {0 714} [get_ports clk_ctl]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macros' Liberty is typical only, so their instances take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]

# scan controls
# Functional mode holds scan shift and test mode off, so the scan muxes pass functional data and
# the synchronized resets act.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports -filter "direction == output" {l2w_* l2r_*}]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set eng [at_mean_arrival clk_eng]
set ctl [at_mean_arrival clk_ctl]

# tile snapshot and restore ports
set tile_in [get_ports -filter "direction == input" {snap_*}]
set tile_out [get_ports -filter "direction == output" {snap_* rest_*}]
set_input_delay {*}$eng -max 280 $tile_in
set_input_delay {*}$eng -min 0 $tile_in
set_output_delay {*}$eng -max 280 $tile_out
set_output_delay {*}$eng -min 0 $tile_out

# switch commands and trap
set command_in [get_ports -filter "direction == input" {sw_*}]
set command_out [get_ports -filter "direction == output" {sw_* trap_*}]
set_input_delay {*}$eng -max 280 $command_in
set_input_delay {*}$eng -min 0 $command_in
set_output_delay {*}$eng -max 280 $command_out
set_output_delay {*}$eng -min 0 $command_out

# hazard lookup
set hazard_in [get_ports -filter "direction == input" {haz_*}]
set hazard_out [get_ports -filter "direction == output" {haz_*}]
set_input_delay {*}$eng -max 300 $hazard_in
set_input_delay {*}$eng -min 0 $hazard_in
set_output_delay {*}$eng -max 300 $hazard_out
set_output_delay {*}$eng -min 0 $hazard_out

# L2 write and read channels
set l2_in [get_ports -filter "direction == input" {l2w_* l2r_*}]
set l2_out [get_ports -filter "direction == output" {l2w_* l2r_*}]
set_input_delay {*}$eng -max 350 $l2_in
set_input_delay {*}$eng -min 0 $l2_in
set_output_delay {*}$eng -max 350 $l2_out
set_output_delay {*}$eng -min 0 $l2_out

# AXI4-Lite slave and interrupt on clk_ctl
set axi_in [get_ports -filter "direction == input" {axi_*}]
set axi_out [get_ports -filter "direction == output" {axi_*}]
set_input_delay {*}$ctl -max 600 $axi_in
set_input_delay {*}$ctl -min 0 $axi_in
set_output_delay {*}$ctl -max 600 $axi_out
set_output_delay {*}$ctl -min 0 $axi_out
set_output_delay {*}$ctl -max 280 [get_ports irq_status]
set_output_delay {*}$ctl -min 0 [get_ports irq_status]

# scan chains
# A chain holds flops of one clock, so each scan port is timed on the clock of the flop that it
# meets. Before the chains are stitched the ports meet no flop and take clk_eng.
set control_flops [lmap flop [all_registers -clock clk_ctl -cells] { get_full_name $flop }]
foreach port [get_ports {scan_in* scan_out*}] {
    set clock $eng
    if {[get_property $port direction] eq "input"} {
        set flops [get_cells -quiet -of_objects [get_fanout -from $port -endpoints_only -flat]]
    } else {
        set flops [get_cells -quiet -of_objects [get_fanin -to $port -startpoints_only -flat]]
    }
    foreach flop $flops {
        if {[get_full_name $flop] in $control_flops} { set clock $ctl }
    }
    if {[get_property $port direction] eq "input"} {
        set_input_delay {*}$clock -max 280 $port
        set_input_delay {*}$clock -min 0 $port
    } else {
        set_output_delay {*}$clock -max 280 $port
        set_output_delay {*}$clock -min 0 $port
    }
}

# resets
# rst_eng_n is asynchronous to clk_eng and enters the two flops of its synchronizer and nothing
# else. The bound keeps its wire to the first flop within one engine period, so the synchronizer
# and not the wire decides the edge at which the domain enters and leaves reset. A hold check has
# no meaning for an asynchronous input.
set_max_delay -ignore_clock_latency 714 -from [get_ports rst_eng_n]
set_false_path -hold -from [get_ports rst_eng_n]
# rst_ctl_n is asynchronous to clk_ctl and is bounded in the same way, with the same engine
# period, because its synchronizer sits beside the pin as well.
set_max_delay -ignore_clock_latency 714 -from [get_ports rst_ctl_n]
set_false_path -hold -from [get_ports rst_ctl_n]
