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

# Extract and report timing, power and area on the final wires
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $run_dir/11_final.spef
read_spef $run_dir/11_final.spef
report_scenes $reports/final_slack.txt
foreach scene {ss ff tt ss_shift ff_shift tt_shift} {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout capacitance slew} -digits 1 > $reports/final_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout capacitance slew} -digits 1 > $reports/final_hold_$scene.rpt
}
report_power -scene ss > $reports/final_power.rpt

# Report slew, load and fanout with scan_en free
# Sign-off checks the scan_en tree too, which the held case would hide.
foreach mode {shift func} {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
report_check_types -scenes {ss ss_shift} -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
set handle [open $reports/final_electrical.rpt]
set electrical [regexp -all {VIOLATED} [read $handle]]
close $handle
log_step "slew, load and fanout violations at SS: $electrical"
report_design_area
report_cell_usage -file $reports/final_cell_usage.json
if {$markers > 0} {
  error "the final layout has $markers router violations, see $reports/final_drc.rpt"
}
