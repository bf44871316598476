# ECO 1 fill and finish

source flow/settings.tcl
source flow/common.tcl
open_modes 10_eco_droute
set block [ord::get_db_block]
set db [ord::get_db]
set reports $run_dir/reports
file mkdir $reports

# Put back each released filler that no new cell overlaps
set handle [open $run_dir/eco_fillers.txt]
set fillers [split [string trim [read $handle]] \n]
close $handle
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set kept 0
set dropped {}
foreach filler $fillers {
  lassign $filler name master x y orient
  set master_object [$db findMaster $master]
  set x_end [expr {$x + [$master_object getWidth]}]
  set overlap 0
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      lassign $span left right
      if {$left < $x_end && $right > $x} {
        set overlap 1
        break
      }
    }
  }
  if {$overlap} {
    lappend dropped $name
    continue
  }
  set inst [odb::dbInst_create $block $master_object $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr kept
}
log_step "eco: put back $kept released fillers, [llength $dropped] overlapped new cells"
set handle [open $reports/eco_fillers_removed.txt w]
foreach name $dropped {
  puts $handle $name
}
close $handle

# Fill the gaps that the dropped fillers leave
filler_placement -prefix ECO1_FILLER_ $filler_cells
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
