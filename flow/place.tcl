# Global placement

source flow/settings.tcl
source flow/common.tcl
open_stage 3_scan_swap

# Place for timing with the clocks still ideal
run_hook place
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
log_step "global placement done"

# Follow a port through buffers and inverters to the one register behind it,
# and return the register followed by the buffers and inverters on the way
proc port_chain {bterm} {
  set net [$bterm getNet]
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  set chain {}
  for {set step 0} {$step < 6 && $net ne "NULL"} {incr step} {
    set found {}
    foreach iterm [$net getITerms] {
      if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
        lappend found $iterm
      }
    }
    if {[llength $found] != 1} {
      return {}
    }
    set inst [[lindex $found 0] getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return [linsert $chain 0 $inst]
    }
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return {}
    }
    lappend chain $inst
    set net [[$inst findITerm [expr {$output ? "A" : "Y"}]] getNet]
  }
  return {}
}

# Put an instance on the core edge next to a pin
proc put_by_pin {inst pin_x pin_y_min} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$inst getBBox]
  set y [expr {$pin_y_min < [$box yMin] ? [$core yMin] : [$core yMax] - [$box getDY]}]
  $inst setLocation [expr {$pin_x - [$box getDX] / 2}] $y
}

# Pull each port register that the placer left far along the edge to its pin
# The timing-driven placer put some L2 output registers 150 um from their
# pins, beside the drain FIFO, and the port path then failed on global routes.
# A register by its pin leaves the long wire to a path of a whole cycle.
# The buffers and inverters between the register and the pin go there too.
# Left where the placer put them, beside the data's source, each port net ran
# out along the south edge and back, up to 160 um each way, and those wires
# overflowed the gcells along the edge (route-6).
set block [ord::get_db_block]
set moved 0
set chain_moved 0
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [string match clk_* [$bterm getName]]} continue
  set chain [port_chain $bterm]
  if {$chain eq ""} continue
  incr ports
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set register [lindex $chain 0]
  set box [$register getBBox]
  if {[microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x)}]] > $port_register_reach} {
    put_by_pin $register $pin_x [$pin yMin]
    incr moved
  }
  foreach inst [lrange $chain 1 end] {
    set box [$inst getBBox]
    if {[microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x)}]] > $port_chain_reach} {
      put_by_pin $inst $pin_x [$pin yMin]
      incr chain_moved
    }
  }
}
log_step "port registers: $ports found, $moved pulled to their pins from over $port_register_reach um along the edge"
log_step "port buffers and inverters: $chain_moved pulled to their pins from over $port_chain_reach um"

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
