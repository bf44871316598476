# Clock tree

source flow/settings.tcl
source flow/common.tcl
open_stage 6_place
run_hook cts
set block [ord::get_db_block]

# Price the tree on M5, where its trunks will run
set_wire_rc -clock -layer $clock_wire_layer

# Build both trees, with the macros on the register tree behind their own clock gates
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew -max_slew $cts_max_slew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc flop_latency {clock} {
  set late {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    lappend late [get_property $pin arrival_max_rise]
  }
  expr {[tcl::mathop::+ {*}$late] / double([llength $late])}
}

# Delay the control clock at its root until it meets the engine clock
# The two clocks come from separate ports and the tree builder balances each
# on its own, which left clk_ctl about 170 ps ahead of clk_eng and cost hold
# buffers on every path from the control to the engine domain.
set engine [flop_latency clk_eng]
set control [flop_latency clk_ctl]
log_step [format "insertion at ss before balancing: clk_eng %.1f ps, clk_ctl %.1f ps" $engine $control]
set added 0
set step 0.0
while {$engine - $control > $step / 2.0} {
  set root [[$block findBTerm clk_ctl] getNet]
  insert_buffer -net [$root getName] -buffer_cell $clock_delay_buffer \
    -buffer_name clk_ctl_delay -net_name clk_ctl_delay
  incr added
  estimate_parasitics -placement
  set before $control
  set control [flop_latency clk_ctl]
  set step [expr {$control - $before}]
  if {$added > 40} {
    error "clock balance: clk_ctl is still [expr {$engine - $control}] ps ahead after $added buffers"
  }
}
log_step [format "insertion at ss after %d delay buffers: clk_eng %.1f ps, clk_ctl %.1f ps" $added $engine $control]

# Legalize the tree and delay buffers
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_skew -scenes ss
report_clock_skew -scenes ff

save_stage 7_cts
