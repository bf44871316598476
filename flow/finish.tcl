# Fill and finish

source flow/settings.tcl
source flow/common.tcl
open_modes 10_droute
run_hook finish
set reports $run_dir/reports
file mkdir $reports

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
