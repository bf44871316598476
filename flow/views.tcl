# Hand-off views of one corner

source flow/settings.tcl
source flow/common.tcl
set corner $::env(VIEW_CORNER)
set view_dir $run_dir/views
file mkdir $view_dir

# Read the corner's libraries alone, so no other corner's delays reach the model
switch $corner {
  ss { set libraries $kit_libs_ss }
  tt { set libraries $kit_libs_tt }
  ff { set libraries $kit_libs_ff }
  default { error "views: unknown corner '$corner'" }
}
foreach file $libraries {
  read_liberty $file
}
read_db $run_dir/11_final.odb

# Time from a copy of the functional constraints without driving cells
# A driving cell would be counted into every arc of the model, and the
# integrator gives the real drivers.
set input [open $sdc_func]
set output [open $view_dir/tce_views.sdc w]
foreach line [split [read $input] \n] {
  if {![string match "*set_driving_cell*" $line]} {
    puts $output $line
  }
}
close $input
close $output
set ::clock_tree_built 1
read_sdc $view_dir/tce_views.sdc
set_propagated_clock [all_clocks]
read_spef $run_dir/11_final.spef

# Write the timing model, and the abstract and netlist once
write_timing_model -library_name tce_top_$corner $view_dir/tce_top_$corner.lib
log_step "wrote $view_dir/tce_top_$corner.lib"
if {$corner eq "ss"} {
  write_abstract_lef $view_dir/tce_top.lef
  write_verilog $view_dir/tce_top.v
  log_step "wrote $view_dir/tce_top.lef and tce_top.v"
}
