# Detailed placement and timing repair

source flow/settings.tcl
source flow/common.tcl
open_stage 5_scan_stitch

# Legalize, repair setup at the slow corner, and legalize again
run_hook place_detail
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
estimate_parasitics -placement
save_stage 6_place

# Report area, timing and congestion
set reports $run_dir/reports
file mkdir $reports
report_design_area
report_cell_usage -file $reports/cell_usage.json
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 1 > $reports/setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 1 > $reports/hold_ff.rpt
report_checks -path_delay max -scenes ss -group_path_count 1000 -sort_by_slack -format end -digits 1 > $reports/setup_ends_ss.rpt
log_step "timing reports in $reports"
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
log_step "congestion estimate done"
