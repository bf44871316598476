# Power grid

source flow/settings.tcl
source flow/common.tcl
open_stage 1_floorplan
set block [ord::get_db_block]

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2, straps on M5, M6 and M7, and feed the block at M7
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
foreach {layer_name strap} [list M5 $pdn_m5 M6 $pdn_m6 M7 $pdn_m7] {
  dict with strap {
    add_pdn_stripe -grid core -layer $layer_name -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 cuts to the deck's rule, which the default via arrays break
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn_m67_cut_pitch

# Join the macros' M4 supply pins to the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo [list $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# Measure the share of tracks that the straps take on M4 to M7
set tech [ord::get_db_tech]
set core [$block getCoreArea]
foreach layer_name {M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set grid [$block findTrackGrid $layer]
  set tracks {}
  if {$vertical} {
    foreach x [$grid getGridX] {
      if {$x >= [$core xMin] && $x <= [$core xMax]} {
        lappend tracks $x
      }
    }
  } else {
    foreach y [$grid getGridY] {
      if {$y >= [$core yMin] && $y <= [$core yMax]} {
        lappend tracks $y
      }
    }
  }
  set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getWireShapeType] ne "STRIPE"} continue
        if {$vertical && [$box getDY] > [$box getDX]} {
          lappend straps [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
        } elseif {!$vertical && [$box getDX] > [$box getDY]} {
          lappend straps [list [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}]]
        }
      }
    }
  }
  set straps [lsort -unique $straps]
  set blocked 0
  foreach track $tracks {
    foreach range $straps {
      if {$track > [lindex $range 0] && $track < [lindex $range 1]} {
        incr blocked
        break
      }
    }
  }
  set share [expr {100.0 * $blocked / [llength $tracks]}]
  log_step [format "strap share %s: %d of %d tracks (%.1f%%), %d straps" $layer_name $blocked [llength $tracks] $share [llength $straps]]
  if {$share > $strap_share_limit} {
    error "straps take $share% of the $layer_name tracks, over $strap_share_limit%"
  }
}

# Count the M4 to M5 vias that join each macro to the straps
set cuts {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "M4"} {
        lappend cuts [list $net_name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
}
set fewest ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_box [$inst getBBox]
  set count(VDD) 0
  set count(VSS) 0
  foreach cut $cuts {
    lassign $cut net_name x y
    if {$x > [$macro_box xMin] && $x < [$macro_box xMax] && $y > [$macro_box yMin] && $y < [$macro_box yMax]} {
      incr count($net_name)
    }
  }
  set least [expr {min($count(VDD), $count(VSS))}]
  if {$fewest eq "" || $least < $fewest} {
    set fewest $least
    set fewest_name [$inst getName]
  }
}
log_step "macro supply: at least $fewest M4 to M5 vias a net on every macro (fewest on $fewest_name)"
if {$fewest == 0} {
  error "macro $fewest_name has a supply pin with no via to the M5 straps"
}

# Check that every supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
