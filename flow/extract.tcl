# Extraction of the final wires

source flow/settings.tcl
source $kit_paths
read_lef $kit_tech_lef
foreach file [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $file
}
read_def $run_dir/11_final.def

# Give each cut layer the resistance of the kit's wire model, in ohms
set handle [open $kit_set_rc]
foreach line [split [read $handle] \n] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $handle

# Extract with the platform's rules and its first model
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $report_rcx_rules
write_spef $run_dir/11_final.spef
