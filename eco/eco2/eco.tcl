# ECO 2 on the routed layout of release 1.1

source flow/settings.tcl
source flow/common.tcl
set eco_dir $run_dir
set start_dir $::env(ECO_START_DIR)
set reports $eco_dir/reports
file mkdir $reports

# Margins of the repair of the new logic, and the buffer that reads a released net
set eco_setup_margin 40.0
set eco_hold_margin 0.0
set tap_buffer BUFx2_ASAP7_75t_SL
set prefix u_status.eco2_

# Open the layout of release 1.1 with both modes
set run_dir $start_dir
open_modes 11_final
set run_dir $eco_dir
set block [ord::get_db_block]
set db [ord::get_db]

# Watch every edit from here on, so the global router knows the nets to route again
global_route -start_incremental

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: pin $pin of [$inst getName] is not connected"
  }
  return $net
}

# Find a register by its RTL name, without the suffix that synthesis gives it
set register_index [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^([^$]+)\$} [$inst getName] -> base]} {
    dict set register_index $base $inst
  }
}
proc register {name} {
  set key [string map {[ \\[ ] \\]} $name]
  if {![dict exists $::register_index $key]} {
    error "eco: no register $name in the layout"
  }
  return [dict get $::register_index $key]
}

# Connect a pin, with dont_touch lifted from its nets and cell for the edit
proc connect_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held [list $net [$net isDoNotTouch] $inst [$inst isDoNotTouch]]
  if {$old ne "NULL"} {
    lappend held $old [$old isDoNotTouch]
  }
  foreach {object state} $held {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach {object state} $held {
    $object setDoNotTouch $state
  }
}

# Collect the nets that the patch reads
# The registers have QN outputs only, so the patch takes their complements.
set inputs [dict create]
for {set bit 0} {$bit < 16} {incr bit} {
  dict set inputs "full_next_old\[$bit\]" [pin_net [register "u_status.full_bits\[$bit\]"] D]
}
for {set bit 0} {$bit < 4} {incr bit} {
  dict set inputs "write_ctx_n\[$bit\]" [pin_net [register "u_regs.write_ctx\[$bit\]"] QN]
}
dict set inputs ctx_write_n [pin_net [register u_regs.ctx_write] QN]
dict set inputs write_full_n [pin_net [register u_regs.write_full] QN]
dict set inputs write_value_n [pin_net [register "u_regs.write_data\[1\]"] QN]
dict set inputs engine_third_n [pin_net [register u_eng_reset.domain_third] QN]
dict set inputs control_third_n [pin_net [register u_ctl_reset.domain_third] QN]

# Take scan_mode behind its input buffer
set scan_mode_net [[$block findBTerm scan_mode] getNet]
foreach iterm [$scan_mode_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set scan_mode_net [pin_net [$iterm getInst] Y]
  }
}
dict set inputs scan_mode $scan_mode_net
log_step "eco: [dict size $inputs] released nets found"

# Read the patch netlist as master, instance and pin-to-net pairs
set handle [open $::env(ECO_PATCH_NETLIST)]
set text [read $handle]
close $handle
regsub -all {/\*.*?\*/} $text {} text
set cells {}
foreach {all master name body} [regexp -all -inline {(\w+)\s+(\\\S+|[\w$]+)\s*\(([^;]*)\);} $text] {
  if {$master ne "module"} {
    lappend cells [list $master [string trimleft $name \\] [regexp -all -inline {\.(\w+)\(\s*([^()\s]+)\s*\)} $body]]
  }
}
log_step "eco: [llength $cells] cells in $::env(ECO_PATCH_NETLIST)"

# Create the patch's cells and nets inside u_status
set new_nets [dict create]
set new_insts {}
proc patch_net {name} {
  global inputs new_nets block prefix
  if {[dict exists $inputs $name]} {
    return [dict get $inputs $name]
  }
  if {![dict exists $new_nets $name]} {
    regsub -all {[][]} $name _ plain
    dict set new_nets $name [odb::dbNet_create $block "${prefix}net[string trim $plain _]"]
  }
  return [dict get $new_nets $name]
}
foreach cell $cells {
  lassign $cell master name pins
  set master_object [$db findMaster $master]
  if {$master_object eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $master_object "$prefix[string trim $name _]"]
  foreach {all pin net} $pins {
    connect_pin [$inst findITerm $pin] [patch_net $net]
  }
  lappend new_insts $inst
}
log_step "eco: created [llength $new_insts] cells and [dict size $new_nets] nets"

# Read each released net that keeps released loads through a buffer beside its driver
# The control registers sit far from the format flops, and the patch's loads
# would otherwise add a long branch to their released paths.
set tap_master [$db findMaster $tap_buffer]
set tapped_drivers [dict create]
set tap_count 0
foreach {name net} $inputs {
  if {[string match full_next_old* $name]} continue
  set loads [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getInst] in $new_insts ? $iterm : [continue]}
  }]
  if {[llength $loads] == 0} continue
  set tap [odb::dbInst_create $block $tap_master "${prefix}tap_[incr tap_count]"]
  set tap_net [odb::dbNet_create $block "${prefix}tap_net$tap_count"]
  connect_pin [$tap findITerm A] $net
  [$tap findITerm Y] connect $tap_net
  foreach iterm $loads {
    connect_pin $iterm $tap_net
  }
  dict set tapped_drivers $tap [$net getFirstOutput]
  dict set new_nets "tap$tap_count" $tap_net
  lappend new_insts $tap
}
log_step "eco: [dict size $tapped_drivers] released nets read through buffers"

# Drive the D input of each format flop from the patch
set touched [dict create]
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [register "u_status.full_bits\[$bit\]"]
  dict set touched [[pin_net $flop D] getName] [pin_net $flop D]
  connect_pin [$flop findITerm D] [dict get $new_nets "full_next_new\[$bit\]"]
}
foreach net [dict values $new_nets] {
  dict set touched [$net getName] $net
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
global_connect

# Place each new cell: a buffer beside its driver, a cell that drives a
# released pin beside that pin, and the rest at the mean of their neighbors
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc mean {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}
set position [dict create]
set fixed [dict create]
foreach inst $new_insts {
  if {[dict exists $tapped_drivers $inst]} {
    dict set position $inst [center [[dict get $tapped_drivers $inst] getInst]]
    dict set fixed $inst 1
    continue
  }
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal] && [$other getInst] ni $new_insts} {
        lappend loads [center [$other getInst]]
      }
    }
  }
  if {[llength $loads] > 0} {
    dict set position $inst [mean $loads]
    dict set fixed $inst 1
  }
}
set start [mean [dict values $position]]
foreach inst $new_insts {
  if {![dict exists $position $inst]} {
    dict set position $inst $start
  }
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_insts {
    if {[dict exists $fixed $inst]} continue
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && [$other getInst] in $new_insts} {
          lappend points [dict get $position [$other getInst]]
        }
      }
    }
    if {[llength $points] > 0} {
      dict set position $inst [mean $points]
    }
  }
}
log_step "eco: [dict size $fixed] cells placed beside their released neighbors"

# Take out the fillers, keeping their names and places for the finish
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
set handle [open $eco_dir/eco_fillers.txt w]
puts $handle [join $fillers \n]
close $handle
log_step "eco: took out [llength $fillers] fillers"

# Lock every released cell, and legalize the new ones around them
set locked [dict create]
foreach inst [$block getInsts] {
  if {$inst ni $new_insts && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set locked $inst [$inst getLocation]
  }
}
foreach inst $new_insts {
  lassign [dict get $position $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement

# Route the touched nets again
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
log_step "eco: [dict size $touched] nets to route again"
set handle [open $reports/eco_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
estimate_parasitics -global_routing
report_scenes $reports/eco_groute_slack_before.txt

# Size and buffer the new logic where timing asks for it, with every released cell and net held
set new_names [lmap inst $new_insts { $inst getName }]
set new_net_names [lmap net [dict values $new_nets] { $net getName }]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $new_names && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[$net getName] ni $new_net_names && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
log_step "eco: [llength $held] released cells and nets held for the repair"
set insts_before [dict create]
foreach inst [$block getInsts] {
  dict set insts_before [$inst getName] 1
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement

# Check that no released cell moved, and free them again
set moved 0
foreach {inst location} $locked {
  if {[$inst getLocation] ne $location} {
    incr moved
  }
  $inst setPlacementStatus PLACED
}
if {$moved > 0} {
  error "eco: $moved released cells moved during the ECO's placement"
}
foreach object $held {
  $object setDoNotTouch 0
}
global_route -end_incremental
log_step "eco: no released cell moved"

# Name the repair's cells and nets inside u_status, as the other new ones
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $insts_before [$inst getName]]} {
    $inst rename "${prefix}repair_[incr added]"
  }
}
set added_nets 0
foreach net [$block getNets] {
  if {![dict exists $nets_before [$net getName]]} {
    $net rename "${prefix}repair_net[incr added_nets]"
  }
}
log_step "eco: the repair added $added cells and $added_nets nets"
estimate_parasitics -global_routing
report_scenes $reports/eco_groute_slack.txt
save_stage 9_eco_groute

# Route the touched nets in detail
detailed_route -output_drc $reports/eco_droute_drc.rpt -droute_end_iter $droute_end_iteration -verbose 1
set markers [count_markers $reports/eco_droute_drc.rpt]
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
log_step "eco: $markers router and $antennas antenna violations after detailed routing"
save_stage 10_eco_droute

# Keep the chains of release 1.1, which the ECO does not touch
file copy -force $start_dir/scan_chains.txt $eco_dir/scan_chains.txt
if {$markers > 0 || $antennas > 0} {
  error "eco: detailed routing left $markers router and $antennas antenna violations, see $reports"
}
