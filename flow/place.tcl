# Global placement

source flow/settings.tcl
source flow/common.tcl
open_stage 3_scan_swap

# Place for timing with the clocks still ideal
run_hook place
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
log_step "global placement done"

# Repair slew, load and fanout, scan_en included
# The functional constraints hold scan_en at 0, which keeps its net out of the
# repair, so the case is lifted for this step to give scan_en a buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
log_step "scan_en drives [llength [$scan_enable getITerms]] pins after repair"
report_design_area

save_stage 4_place_global
