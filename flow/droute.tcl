# Detailed route

source flow/settings.tcl
source flow/common.tcl
open_modes 9_groute
read_guides $run_dir/9_groute.guide
run_hook droute
set reports $run_dir/reports
file mkdir $reports

# Route and count what the router leaves
detailed_route -output_drc $reports/droute_drc.rpt -droute_end_iter $droute_end_iteration -verbose 1
set markers [count_markers $reports/droute_drc.rpt]
log_step "router violations after detailed routing: $markers"

# Check antennas on the detailed routes
set antennas [check_antennas -report_file $reports/antenna_droute.rpt]
log_step "antenna violations after detailed routing: $antennas"

save_stage 10_droute
if {$markers > 0 || $antennas > 0} {
  error "detailed routing left $markers router and $antennas antenna violations, see $reports"
}
