# Hand-off views of one corner

source flow/settings.tcl
source flow/common.tcl
set corner $::env(VIEW_CORNER)
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$run_dir/views"}]
file mkdir $view_dir

# Replace the writer's own first comment line of a view with the project's header
proc set_header {file header comment} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set lines [split $text \n]
  if {[regexp "^\\s*($comment)" [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  set handle [open $file w]
  puts $handle $header
  puts -nonewline $handle [join $lines \n]
  close $handle
}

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

# Write the timing model
set model $view_dir/tce_top_$corner.lib
write_timing_model -library_name tce_top_$corner $model
set_header $model "/* Timing model of tce_top at [string toupper $corner] in functional mode, written by flow/views.tcl\
  from the routed layout and its parasitics. Do not edit. */" {/\*}
log_step "wrote $model"

# Write the abstract and the netlist once
# Every layer in use is closed over the whole die here, and the pins are cut
# free of it afterwards, because the open shapes of a plain abstract would let
# top-level wires into the block.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/tce_top.closed.lef
  write_verilog $view_dir/tce_top.v
  log_step "wrote $view_dir/tce_top.closed.lef and tce_top.v"
}
