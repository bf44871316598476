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

# Give each port that meets logic a buffer of its own, placed at the pin
# The net with the port's name stays on the port side.
proc buffer_port {bterm master} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set inner [odb::dbNet_create $block "[$net getName]_port"]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$inst findITerm $pin] connect $inner
  }
  set buffer [odb::dbInst_create $block $master "[$net getName]_port_buffer"]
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
