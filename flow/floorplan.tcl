# Floorplan

source flow/settings.tcl
source flow/common.tcl

# Read the netlist
read_libraries
read_physical
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Measure cells and macros
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
    incr cell_count
  }
}
log_step [format "netlist: %d cells, %.1f um2; %d macros, %.1f um2" \
  $cell_count $cell_area $macro_count $macro_area]

# Fit the core into the outline of the RTL freeze
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set m $core_margin
set rows [expr {int(floor(($die_height - 2.0 * $m) / $row_height + 1e-6))}]
set sites [expr {int(floor(($die_width - 2.0 * $m) / $site_width + 1e-6))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set core_lx $m
set core_ly $m
set core_ux [expr {$m + $core_width}]
set core_uy [expr {$m + $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
log_step [format "die %.3f x %.3f um (aspect %.3f), core %.3f x %.3f um, %d rows of %d sites" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $rows $sites]
log_step [format "utilization at the floorplan %.2f%% (target %.1f%%): cells %.1f + macros %.1f over core %.1f um2" \
  $utilization $core_utilization $cell_area $macro_area [expr {$core_width * $core_height}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] -site $site_name
source $kit_make_tracks

# Sort the ports into the south and north edges
set bus_widths [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^(.+)\[(\d+)\]$} [$bterm getName] -> base index]} {
    dict incr bus_widths $base
  }
}

proc bus_bits {name} {
  global bus_widths
  if {![dict exists $bus_widths $name]} {
    return {}
  }
  set bits {}
  for {set i 0} {$i < [dict get $bus_widths $name]} {incr i} {
    lappend bits $i
  }
  return $bits
}

set tile_columns [expr {[llength [bus_bits snap_data]] / 64}]
set l2_bytes [expr {[llength [bus_bits l2w_data]] / 8}]
set data_buses {snap_data rest_data l2w_data l2r_rsp_data}
set control_prefixes {snap_ rest_ sw_ haz_ l2w_ l2r_}

set tile_field {}
for {set c 0} {$c < $tile_columns} {incr c} {
  foreach bus {snap_data rest_data} {
    for {set i 0} {$i < 64} {incr i} {
      lappend tile_field "$bus\[[expr {64 * $c + $i}]\]"
    }
  }
}
set l2_field {}
for {set b 0} {$b < $l2_bytes} {incr b} {
  foreach bus {l2w_data l2r_rsp_data} {
    for {set i 0} {$i < 8} {incr i} {
      lappend l2_field "$bus\[[expr {8 * $b + $i}]\]"
    }
  }
}

# Keep the netlist's port order inside each control group
set control_field {}
foreach prefix $control_prefixes {
  set bases {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    regexp {^([^\[]+)} $name -> base
    if {[string match "$prefix*" $base] && $base ni $data_buses && $base ni $bases} {
      lappend bases $base
    }
  }
  foreach base $bases {
    set bits [bus_bits $base]
    if {[llength $bits] == 0} {
      lappend control_field $base
    } else {
      foreach bit $bits {
        lappend control_field "$base\[$bit\]"
      }
    }
  }
}
set south [concat $tile_field $control_field $l2_field]

set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {$name ni $south} {
    lappend north $name
  }
}
set ports [llength [$block getBTerms]]
if {[llength $south] + [llength $north] != $ports || [llength [lsort -unique $south]] != [llength $south]} {
  error "pin sides: [llength $south] south and [llength $north] north pins for $ports ports"
}
log_step "pins: [llength $south] south ($tile_columns tile columns, [llength $control_field] control, $l2_bytes L2 bytes), [llength $north] north"

# Work out where the M5 straps of the grid will stand, so no M5 pin sits under one
# The grid's offset gives the centre of the first strap of a pair, and the
# second stands one width and spacing further on.
proc strap_shadows {layer_name} {
  global core_lx core_ux pdn_m5
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set space [microns [$layer getSpacing]]
  set half_wire [expr {[microns [$layer getWidth]] / 2.0}]
  set shadows {}
  if {$layer_name ne "M5"} {
    return $shadows
  }
  dict with pdn_m5 {
    for {set x [expr {$core_lx + $offset - $width / 2.0}]} {$x < $core_ux} {set x [expr {$x + $pitch}]} {
      foreach left [list $x [expr {$x + $width + $spacing}]] {
        lappend shadows [list [expr {$left - $space - $half_wire}] [expr {$left + $width + $space + $half_wire}]]
      }
    }
  }
  return $shadows
}

proc in_shadow {x shadows} {
  foreach range $shadows {
    if {$x > [lindex $range 0] && $x < [lindex $range 1]} {
      return 1
    }
  }
  return 0
}

proc layer_tracks {layer_name} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  lmap x [$grid getGridX] { microns $x }
}

# Put each pin of a sorted list on the first free track at or after its wanted place
proc place_edge_pins {names wanted side} {
  global pin_layers pin_length pin_track_step clock_layer die_width die_height pin_x
  foreach layer_name [lsort -unique [concat $pin_layers $clock_layer]] {
    set tracks($layer_name) [layer_tracks $layer_name]
    set shadows($layer_name) [strap_shadows $layer_name]
    set pitch($layer_name) [expr {[lindex $tracks($layer_name) 1] - [lindex $tracks($layer_name) 0]}]
    set last($layer_name) -1e9
  }
  set last_any -1e9
  set index 0
  foreach name $names x $wanted {
    set layer_name [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
    if {[string match clk_* $name]} {
      set layer_name $clock_layer
    }
    set x [expr {max($x, $last_any + 0.001, $last($layer_name) + $pin_track_step * $pitch($layer_name) - 0.001)}]
    set position [lsearch -bisect -real $tracks($layer_name) $x]
    set track [lindex $tracks($layer_name) $position]
    if {$track < $x} {
      incr position
    }
    while {[in_shadow [lindex $tracks($layer_name) $position] $shadows($layer_name)]} {
      incr position
    }
    set x [lindex $tracks($layer_name) $position]
    if {$x eq "" || $x > $die_width - $pin_length} {
      error "pins: $name does not fit on the $side edge"
    }
    set width [microns [[[ord::get_db_tech] findLayer $layer_name] getWidth]]
    set y [expr {$side eq "south" ? $pin_length / 2.0 : $die_height - $pin_length / 2.0}]
    place_pin -pin_name $name -layer $layer_name -location [list $x $y] -pin_size [list $width $pin_length]
    set pin_x($name) $x
    set last($layer_name) $x
    set last_any $x
    incr index
  }
}

# Report the track supply of the pin layers along one edge
proc report_pin_supply {side count} {
  global pin_layers pin_track_step core_lx core_ux
  set layer_count [llength $pin_layers]
  foreach layer_name $pin_layers {
    set shadows [strap_shadows $layer_name]
    set all 0
    set free 0
    foreach x [layer_tracks $layer_name] {
      if {$x < $core_lx || $x > $core_ux} continue
      incr all
      if {![in_shadow $x $shadows]} {
        incr free
      }
    }
    set capacity [expr {$free / $pin_track_step}]
    set demand [expr {($count + $layer_count - 1) / $layer_count}]
    log_step [format "%s edge %s: %d tracks, %d clear of straps, room for %d pins at %d tracks a pin, %d pins (%.0f%%)" \
      $side $layer_name $all $free $capacity $pin_track_step $demand [expr {100.0 * $demand / $capacity}]]
  }
}

# Spread the south pins evenly along the core in the neighbour's order
report_pin_supply south [llength $south]
set step [expr {$core_width / [llength $south]}]
set wanted {}
for {set i 0} {$i < [llength $south]} {incr i} {
  lappend wanted [expr {$core_lx + ($i + 0.5) * $step}]
}
place_edge_pins $south $wanted south
log_step [format "south pins at %.1f nm on average, last at x = %.3f um" [expr {1000.0 * $step}] $pin_x([lindex $south end])]

# Place scan ports over their chains, clocks and resets in the middle, AXI4-Lite to the north-east
report_pin_supply north [llength $north]
set scan_count [llength [bus_bits scan_in]]
set axi_ports [lsearch -all -inline $north axi_*]
set middle [expr {$die_width / 2.0}]
set wanted {}
foreach name $north {
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction index]} {
    set x [expr {$core_lx + ($index + 0.5) * $core_width / $scan_count + ($direction eq "out" ? 0.2 : 0.0)}]
  } elseif {[string match clk_* $name] || [string match rst_* $name]} {
    set x [expr {$middle + 0.5 * [lsearch {rst_eng_n clk_eng clk_ctl rst_ctl_n} $name]}]
  } elseif {[string match scan_* $name]} {
    set x [expr {$middle - 4.0 + [lsearch {scan_en scan_mode} $name]}]
  } elseif {[string match axi_* $name]} {
    set x [expr {$core_lx + 0.78 * $core_width + 0.2 * [lsearch $axi_ports $name]}]
  } else {
    set x [expr {$core_lx + 0.74 * $core_width}]
  }
  lappend wanted [list $name $x]
}
set wanted [lsort -real -index 1 $wanted]
place_edge_pins [lmap item $wanted {lindex $item 0}] [lmap item $wanted {lindex $item 1}] north

# Find the macros
proc macro_index {inst pattern} {
  if {![regexp $pattern [string map {\\ {}} [$inst getName]] -> first second]} {
    error "macro [$inst getName] does not match $pattern"
  }
  return [list $first $second]
}

set staging [insts_of_master $staging_master]
set rob [insts_of_master $rob_master]
log_step "macros: [llength $staging] $staging_master, [llength $rob] $rob_master"
if {[llength $staging] + [llength $rob] != $macro_count} {
  error "macros: [expr {$macro_count - [llength $staging] - [llength $rob]}] of another master"
}
foreach inst $staging {
  lassign [macro_index $inst $staging_pattern] bank column
  set staging_macro($column,$bank) $inst
}
foreach inst $rob {
  lassign [macro_index $inst $rob_pattern] index
  set rob_macro($index) $inst
}

# Find the middle of each tile column and L2 byte group in the pin field
proc field_center {names} {
  global pin_x
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + $pin_x($name)}]
  }
  expr {$sum / [llength $names]}
}

set staging_width [microns [[[lindex $staging 0] getMaster] getWidth]]
set staging_height [microns [[[lindex $staging 0] getMaster] getHeight]]
set rob_width [microns [[[lindex $rob 0] getMaster] getWidth]]
set rob_height [microns [[[lindex $rob 0] getMaster] getHeight]]

# Line up the units of one macro row: tier stacks of four tile columns with the
# check-bit stack in the middle, then the reorder-buffer pairs
set units {}
set stacks [expr {$tile_columns / 4}]
for {set k 0} {$k < $stacks} {incr k} {
  if {$k == $stacks / 2} {
    lappend units [list check {} [expr {$staging_width + $check_channel}] -1e9]
  }
  set columns [list [expr {4 * $k}] [expr {4 * $k + 1}] [expr {4 * $k + 2}] [expr {4 * $k + 3}]]
  set width [expr {2 * $staging_width + $staging_channel}]
  set names {}
  foreach c $columns {
    for {set i 0} {$i < 64} {incr i} {
      lappend names "snap_data\[[expr {64 * $c + $i}]\]" "rest_data\[[expr {64 * $c + $i}]\]"
    }
  }
  lappend units [list stack $columns $width [expr {[field_center $names] - $width / 2.0}]]
}
set rob_pairs [expr {[llength $rob] / 2}]
set bytes_per_macro [expr {$l2_bytes / [llength $rob]}]
for {set p 0} {$p < $rob_pairs} {incr p} {
  set names {}
  for {set b [expr {2 * $p * $bytes_per_macro}]} {$b < 2 * ($p + 1) * $bytes_per_macro} {incr b} {
    for {set i 0} {$i < 8} {incr i} {
      lappend names "l2w_data\[[expr {8 * $b + $i}]\]" "l2r_rsp_data\[[expr {8 * $b + $i}]\]"
    }
  }
  set width [expr {2 * $rob_width + $rob_channel}]
  lappend units [list rob [list [expr {2 * $p}] [expr {2 * $p + 1}]] $width [expr {[field_center $names] - $width / 2.0}]]
}

# Pack the units west to east from their wanted places, then pull them back west where they overrun the core
# Units keep a small gap, so a macro that is moved onto the pin tracks below never meets its neighbour.
set lefts {}
set edge $core_lx
foreach unit $units {
  lassign $unit kind members width wanted
  set x [expr {max($wanted, $edge)}]
  lappend lefts $x
  set edge [expr {$x + $width + $macro_unit_gap}]
}
set edge [expr {$core_ux - $macro_unit_gap}]
for {set k [expr {[llength $units] - 1}]} {$k >= 0} {incr k -1} {
  set width [lindex $units $k 2]
  set x [expr {min([lindex $lefts $k], $edge - $width)}]
  lset lefts $k [expr {floor($x / $macro_grid_x) * $macro_grid_x}]
  set edge [expr {[lindex $lefts $k] - $macro_unit_gap}]
}
if {[lindex $lefts 0] < $core_lx} {
  error [format "macros: the macro row is %.2f um wider than the core" [expr {$core_lx - [lindex $lefts 0]}]]
}

proc track_pattern {layer_name} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  lassign [$grid getGridPatternX 0] origin count step
  list [microns $origin] [microns $step]
}

# Move a macro by less than a track pitch, so that the nearest track of the
# layer above its pins stands a fixed gap off the pin edge on the channel side.
# The router then reaches each 24 nm pin by a stub from the channel. Where a
# track crossed the pin, it put the via on the pin and grew the pin metal into
# the macro for minimum area, against the supply stripes 24 nm inside. A track
# of the layer below did the same on mirrored macros, whose pins face east
# (run main of commit 0e65e34), so those also keep its tracks off the pin.
proc on_pin_tracks {inst x orient} {
  global macro_pin_layer macro_pin_below_layer macro_pin_track_gap macro_pin_width macro_pin_clearance
  set width [microns [[$inst getMaster] getWidth]]
  lassign [track_pattern $macro_pin_layer] origin step
  lassign [track_pattern $macro_pin_below_layer] below_origin below_step

  # Try each track of the layer above near the wanted place, nearest first
  set candidates {}
  for {set shift -4} {$shift <= 4} {incr shift} {
    if {$orient eq "R0"} {
      set track [expr {$origin + (floor(($x - $origin) / $step) + $shift) * $step}]
      set edge [expr {$track + $macro_pin_track_gap}]
      set pin_low $edge
      set pin_high [expr {$edge + $macro_pin_width}]
      set left $edge
    } else {
      set track [expr {$origin + (ceil(($x + $width - $origin) / $step) + $shift) * $step}]
      set edge [expr {$track - $macro_pin_track_gap}]
      set pin_low [expr {$edge - $macro_pin_width}]
      set pin_high $edge
      set left [expr {$edge - $width}]
    }
    set below [expr {$below_origin + ceil(($pin_low - $macro_pin_clearance - $below_origin) / $below_step) * $below_step}]
    if {$orient eq "R0" || $below > $pin_high + $macro_pin_clearance} {
      lappend candidates [list [expr {abs($left - $x)}] $left]
    }
  }
  if {$candidates eq ""} {
    error "macros: no place near x = $x keeps the tracks off the pins of [$inst getName]"
  }
  set left [lindex [lsort -real -index 0 $candidates] 0 1]
  expr {round($left * 1000.0) / 1000.0}
}

proc put_macro {inst x y orient} {
  set x [on_pin_tracks $inst $x $orient]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# Place tier A over the pins and tier B above it, bank 0 under bank 1
set tier_a [expr {ceil(($core_ly + $south_band) / $macro_grid_y) * $macro_grid_y}]
# Leave a small gap between the banks of a column. The lowest pin of a macro
# lies 48 nm above its edge, and the wide obstruction of an abutting macro
# below would need 72 nm of M4 spacing to a wire on that pin.
set bank_pitch [expr {$staging_height + $staging_bank_gap}]
set tier_b [expr {ceil(($tier_a + 2 * $bank_pitch + $tier_gap) / $macro_grid_y) * $macro_grid_y}]
set check_columns [list $tile_columns [expr {$tile_columns + 1}]]
foreach unit $units x $lefts {
  lassign $unit kind members width wanted
  switch $kind {
    stack {
      lassign $members c0 c1 c2 c3
      set east [expr {$x + $staging_width + $staging_channel}]
      foreach tier_y [list $tier_a $tier_b] west_column [list $c0 $c1] east_column [list $c2 $c3] {
        foreach bank {0 1} {
          set y [expr {$tier_y + $bank * $bank_pitch}]
          put_macro $staging_macro($west_column,$bank) $x $y MY
          put_macro $staging_macro($east_column,$bank) $east $y R0
        }
      }
    }
    check {
      foreach tier_y [list $tier_a $tier_b] column $check_columns {
        foreach bank {0 1} {
          put_macro $staging_macro($column,$bank) [expr {$x + $check_channel}] [expr {$tier_y + $bank * $bank_pitch}] R0
        }
      }
    }
    rob {
      lassign $members west east
      put_macro $rob_macro($west) $x $tier_a MY
      put_macro $rob_macro($east) [expr {$x + $rob_width + $rob_channel}] $tier_a R0
    }
  }
  set origin [expr {$wanted < $core_lx ? "packed" : [format "wanted from %.2f" $wanted]}]
  log_step [format "%-5s %-12s x %7.2f to %7.2f (%s)" $kind $members $x [expr {$x + $width}] $origin]
}
log_step [format "tier A at y = %.2f um, tier B at y = %.2f um, reorder buffer at y = %.2f um" $tier_a $tier_b $tier_a]

# Keep cells off the macro edges
foreach inst [concat $staging $rob] {
  odb::dbBox_create $inst [dbu $macro_halo_x] [dbu $macro_halo_y] [dbu $macro_halo_x] [dbu $macro_halo_y]
}
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $row_min_width

save_stage 1_floorplan
