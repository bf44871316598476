# ECO 2 fill and finish

source flow/settings.tcl
source flow/common.tcl
open_modes 10_eco_droute
set block [ord::get_db_block]
set db [ord::get_db]
set reports $run_dir/reports
file mkdir $reports

# Find the spans of the placed cells in each row
set spans [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}

# Put back each filler of release 1.1 that no new cell overlaps
set handle [open $run_dir/eco_fillers.txt]
set fillers [split [string trim [read $handle]] \n]
close $handle
set dropped {}
foreach filler $fillers {
  lassign $filler name master x y orient
  set master_object [$db findMaster $master]
  set right [expr {$x + [$master_object getWidth]}]
  set free 1
  foreach span [expr {[dict exists $spans $y] ? [dict get $spans $y] : {}}] {
    if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
      set free 0
      break
    }
  }
  if {!$free} {
    lappend dropped $name
    continue
  }
  set inst [odb::dbInst_create $block $master_object $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
log_step "eco: put back [expr {[llength $fillers] - [llength $dropped]}] fillers, [llength $dropped] overlapped new cells"
set handle [open $reports/eco_fillers_removed.txt w]
puts $handle [join $dropped \n]
close $handle

# Fill the gaps that the dropped fillers leave
filler_placement -prefix ECO2_FILLER_ $filler_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Check the routing as it will be streamed out
drt::check_drc -output_file $reports/final_drc.rpt
set markers [count_markers $reports/final_drc.rpt]
log_step "router violations in the final layout: $markers"
save_stage 11_final
write_verilog $run_dir/11_final.v
if {$markers > 0} {
  error "the final layout has $markers router violations, see $reports/final_drc.rpt"
}
