# Detailed placement and timing repair

source flow/settings.tcl
source flow/common.tcl
open_stage 5_scan_stitch
set block [ord::get_db_block]

# Give each port that meets logic a buffer of its own, placed at the pin
# The net with the port's name stays on the port side. New names carry no
# brackets, which a SPEF reader takes for a bus index and leaves unannotated.
proc buffer_port {bterm master} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set stem [string map {[ _ ] _} [$net getName]]
  set inner [odb::dbNet_create $block "${stem}_port"]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$inst findITerm $pin] connect $inner
  }
  set buffer [odb::dbInst_create $block $master "${stem}_port_buffer"]
  if {[$bterm getIoType] eq "OUTPUT"} {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set y [expr {[$pin yMin] < [$core yMin] ? [$core yMin] : [$core yMax] - [$master getHeight]}]
  $buffer setLocation [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}] $y
  $buffer setPlacementStatus PLACED
}

# Buffer the ports that lack one
set port_master [[ord::get_db] findMaster $port_buffer_cell]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || [string match clk_* [$bterm getName]] || $net eq "NULL"} continue
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  set cells {}
  set others 0
  foreach iterm [$net getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      lappend cells [[$iterm getInst] getMaster]
    } else {
      incr others
    }
  }
  if {[llength $cells] == 0} continue
  if {[llength $cells] == 1 && $others == 0 && [regexp {^(BUF|INV)} [[lindex $cells 0] getName]]} continue
  buffer_port $bterm $port_master
  incr buffered
}
global_connect
log_step "port buffers: $buffered ports met logic and got a buffer of their own"

# Keep repairs off the port nets, so no later step wires logic past the buffer
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || [string match clk_* [$bterm getName]] || $net eq "NULL"} continue
  $net setDoNotTouch 1
  incr held
}
log_step "port nets held from repairs: $held"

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
