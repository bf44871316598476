# Timing on the final wires

source flow/settings.tcl
source flow/common.tcl
open_modes 11_final 0
set reports $run_dir/reports
file mkdir $reports
read_spef $run_dir/11_final.spef

# Report timing, power and area
report_scenes $reports/final_slack.txt
foreach scene {ss ff tt ss_shift ff_shift tt_shift} {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout capacitance slew} -digits 1 > $reports/final_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout capacitance slew} -digits 1 > $reports/final_hold_$scene.rpt
}
report_power -scene ss > $reports/final_power.rpt

# Report hold at every macro input at FF
set macro_inputs {}
foreach pin [get_pins -of_objects [macro_instances]] {
  if {[get_property $pin direction] eq "input" && [get_name $pin] ni $macro_clock_pins} {
    lappend macro_inputs $pin
  }
}
report_checks -path_delay min -scenes ff -to $macro_inputs -group_path_count 100000 -endpoint_path_count 1 \
  -format end -digits 1 > $reports/final_macro_hold_ff.rpt
log_step "hold at FF reported at [llength $macro_inputs] macro inputs"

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
