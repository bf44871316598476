# Fill and finish

source flow/settings.tcl
source flow/common.tcl
open_modes 10_droute
run_hook finish
set reports $run_dir/reports
file mkdir $reports

# Size up each driver whose slew OpenSTA reads within the margin of the limit
# The router's timer reads a weak driver on a resistive net far below
# OpenSTA, which sign-off uses: 58 against 324 ps on the net of one INVx1 on
# the first layout of release 1.3. The routed repairs then leave it, so
# OpenSTA times the extracted wires here and each driver that it lists takes
# the next drive strength of its kind, with its nets routed again.
set block [ord::get_db_block]
set check_def $run_dir/10_finish_check.def
set check_list $reports/slew_drivers.txt
write_def $check_def
set ::env(SLEW_CHECK_DEF) $check_def
set ::env(SLEW_CHECK_LIST) $check_list
set ::env(SLEW_CHECK_MARGIN) $slew_margin
exec openroad -no_init -no_splash -threads $slew_check_threads -exit flow/slew_check.tcl >& $run_dir/slew_check.log
set handle [open $check_list]
set drivers [split [string trim [read $handle]] \n]
close $handle
log_step "slew check: [llength $drivers] drivers to size up"
if {[llength $drivers] > 0} {
  global_route -start_incremental
  set touched [dict create]
  foreach name $drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Z]+)x(\d+)(f?)(_ASAP7_75t_\w+)$} $master -> kind drive suffix flavor]} {
      error "slew check: no larger cell of the kind of $name ($master)"
    }
    set bigger ""
    for {set size [expr {$drive + 1}]} {$size <= 24 && $bigger eq ""} {incr size} {
      foreach candidate [list ${kind}x${size}${suffix}${flavor} ${kind}x${size}f${flavor}] {
        if {[[ord::get_db] findMaster $candidate] ne "NULL"} {
          set bigger $candidate
          break
        }
      }
    }
    if {$bigger eq ""} {
      error "slew check: no larger cell of the kind of $name ($master)"
    }
    $inst swapMaster [[ord::get_db] findMaster $bigger]
    log_step "slew check: $name from $master to $bigger"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  detailed_placement
  check_placement
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/slew_droute_drc.rpt -droute_end_iter $droute_end_iteration
}

# Fill the rows and connect the fillers to the rails
filler_placement $filler_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Check the routing as it will be streamed out
drt::check_drc -output_file $reports/final_drc.rpt
set markers [count_markers $reports/final_drc.rpt]
log_step "router violations in the final layout: $markers"

# Save before extraction, which drops the router's patches
save_stage 11_final
write_verilog $run_dir/11_final.v

if {$markers > 0} {
  error "the final layout has $markers router violations, see $reports/final_drc.rpt"
}
