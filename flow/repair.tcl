# Repair behind the clock tree

source flow/settings.tcl
source flow/common.tcl
open_modes 7_cts
estimate_parasitics -placement
run_hook repair

# Repair slew and load on the nets that the tree changed, scan_en included
repair_design_with_scan_enable -slew_margin $slew_margin -cap_margin $cap_margin

# Repair setup at the slow corner, then hold in both modes at both corners
repair_timing -setup -setup_margin $post_tree_setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize and report
detailed_placement
check_placement
estimate_parasitics -placement
set reports $run_dir/reports
file mkdir $reports
report_scenes $reports/repair_slack.txt
report_design_area

save_stage 8_repair
