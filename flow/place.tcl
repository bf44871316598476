# Global placement

source flow/settings.tcl
source flow/common.tcl
open_stage 3_scan_swap

# Place for timing with the clocks still ideal
run_hook place
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
log_step "global placement done"

# Follow a port through buffers and inverters to the one register behind it
proc port_register {bterm} {
  set net [$bterm getNet]
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  for {set step 0} {$step < 6 && $net ne "NULL"} {incr step} {
    set found {}
    foreach iterm [$net getITerms] {
      if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
        lappend found $iterm
      }
    }
    if {[llength $found] != 1} {
      return ""
    }
    set inst [[lindex $found 0] getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return ""
    }
    set net [[$inst findITerm [expr {$output ? "A" : "Y"}]] getNet]
  }
  return ""
}

# Pull each port register that the placer left far along the edge to its pin
# The timing-driven placer put some L2 output registers 150 um from their
# pins, beside the drain FIFO, and the port path then failed on global routes.
# A register by its pin leaves the long wire to a path of a whole cycle.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [string match clk_* [$bterm getName]]} continue
  set inst [port_register $bterm]
  if {$inst eq ""} continue
  incr ports
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set box [$inst getBBox]
  if {[microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x)}]] > $port_register_reach} {
    set y [expr {[$pin yMin] < [$box yMin] ? [$core yMin] : [$core yMax] - [$box getDY]}]
    $inst setLocation [expr {$pin_x - [$box getDX] / 2}] $y
    incr moved
  }
}
log_step "port registers: $ports found, $moved pulled to their pins from over $port_register_reach um along the edge"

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
