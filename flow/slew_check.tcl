# Slew as sign-off times it

source flow/settings.tcl
source $kit_paths
set def_file $::env(SLEW_CHECK_DEF)
set list_file $::env(SLEW_CHECK_LIST)
set margin $::env(SLEW_CHECK_MARGIN)

read_lef $kit_tech_lef
foreach file [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $file
}
foreach file $kit_libs_ss {
  read_liberty $file
}
read_def $def_file

# Extract as the extraction stage does
set handle [open $kit_set_rc]
foreach line [split [read $handle] \n] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $handle
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $report_rcx_rules

# Time the wires from the written SPEF, as sign-off reads them
# Timed from the extraction in memory, the INVx1 net that sign-off read at
# 324 ps of slew read 56 ps.
set spef_file [file rootname $list_file].spef
write_spef $spef_file
read_spef $spef_file

# Time the functional mode at SS, with the limits less the margin
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_max_transition [expr {$cell_slew_limit * (1.0 - $margin / 100.0)}] [current_design]
set report [file rootname $list_file].rpt
sta::redirect_file_begin $report
puts "max slew [format %.1f [expr {$cell_slew_limit * (1.0 - $margin / 100.0)}]] ps"
report_check_types -max_slew -violators -digits 1
sta::redirect_file_end

# List the driver of each net with a pin over the limit
# Every line of the report must be read, so an unread line stops the check.
set drivers [dict create]
set handle [open $report]
set lines [split [read $handle] \n]
close $handle
if {![string match "max slew *" [lindex $lines 0]]} {
  error "slew check: $report was not written"
}
foreach line [lrange $lines 1 end] {
  if {[string trim $line] eq "" || [regexp {^(max slew|Pin\s+Limit|-+)} [string trim $line]]} continue
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
    error "slew check: unread line in $report: $line"
  }
  set pin [get_pins $name]
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}
set handle [open $list_file w]
puts $handle [join [dict keys $drivers] \n]
close $handle
puts "slew check: [dict size $drivers] drivers over the limit less $margin%, see $report"
