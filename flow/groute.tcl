# Global route

source flow/settings.tcl
source flow/common.tcl
open_modes 8_repair
run_hook groute
set reports $run_dir/reports
file mkdir $reports

proc crowded_edges {} {
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}
}

# Route, stopping on congestion that the router cannot clear
foreach {layers share} $groute_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_report_file $reports/congestion_groute.rpt -verbose
log_step "gcell edges over capacity after the first route: [crowded_edges]"
estimate_parasitics -global_routing
report_scenes $reports/groute_slack_before.txt

# Keep the first route's congestion apart
# A later route that leaves no edge over capacity writes the first route's
# markers into its report again, so they are moved aside and cleared.
if {[file exists $reports/congestion_groute.rpt]} {
  file rename -force $reports/congestion_groute.rpt $reports/congestion_first.rpt
}
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}

# Repair on the global routes and route the changed nets again
# Setup repair works on few cells here. Sizing the whole die for a few
# failing endpoints resized 6,000 cells, and the incremental route left
# seven times the overflow (route-4). Hold repair pads only the ends that miss
# the margin: padding those that met it narrowly added 2,900 buffers here, and
# the incremental route then left three times the overflow (route-6).
global_route -start_incremental
repair_design_with_scan_enable -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $groute_setup_margin -few_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
check_placement
global_route -end_incremental
log_step "gcell edges over capacity before detailed routing: [crowded_edges]"
estimate_parasitics -global_routing
report_scenes $reports/groute_slack.txt

# Check antennas on the global routes
# The seven-layer kit states no antenna rules and has no diode cell, so the
# check is expected to find nothing, and a violation stops the flow here.
set antennas [check_antennas -report_file $reports/antenna_groute.rpt]
log_step "antenna violations on the global routes: $antennas"
if {$antennas > 0} {
  error "$antennas antenna violations on the global routes, see $reports/antenna_groute.rpt"
}

report_design_area
write_guides $run_dir/9_groute.guide
save_stage 9_groute
