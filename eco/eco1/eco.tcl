# ECO 1 on the routed layout of release 1.0

source flow/settings.tcl
source flow/common.tcl
source flow/scan_common.tcl
set eco_dir $run_dir
set patch_netlist $::env(ECO_PATCH_NETLIST)
set patched_synthesis $::env(ECO_SYNTH_NETLIST)
set reports $eco_dir/reports
file mkdir $reports

# Margins of the repair of the new logic, whose wires are only estimated there,
# and the buffer that reads a released net
set eco_setup_margin 40.0
set eco_hold_margin 0.0
set tap_buffer BUFx2_ASAP7_75t_SL

# Open the released database with both modes
set run_dir $::env(ECO_START_DIR)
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

# Index the registers by name, without the suffix that synthesis gives them
# Register names in the database escape their brackets.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^([^$]+)\$} [$inst getName] -> base]} {
    dict set registers $base $inst
  }
}
proc register {base {bit ""}} {
  upvar #0 registers registers
  set name "$base[expr {$bit eq "" ? "" : "\\\[$bit\\\]"}]"
  if {![dict exists $registers $name]} {
    error "eco: no register $name in the released layout"
  }
  return [dict get $registers $name]
}

# The net behind an input port's buffer, or the port's own net
proc port_inner_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [pin_net $inst Y]
    }
  }
  return $net
}

# The output buffer in front of an output port
proc port_driver {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        error "eco: port $port is driven by [$inst getName], not by a buffer"
      }
      return $inst
    }
  }
  error "eco: port $port has no driver"
}

# Find the released nets that the patch reads
set inputs [dict create]
for {set slice 0} {$slice < 128} {incr slice} {
  dict set inputs "pending_n\[$slice\]" [pin_net [register u_scoreboard.pending $slice] QN]
}
for {set bit 0} {$bit < 7} {incr bit} {
  dict set inputs "decide_slice_n\[$bit\]" [pin_net [register u_fetch.decide_slice $bit] QN]
  dict set inputs "req_tag_n\[$bit\]" [pin_net [register u_fetch.l2r_req_tag $bit] QN]
  dict set inputs "response_tag_old\[$bit\]" [pin_net [register u_fetch.response_tag $bit] D]
}
for {set bit 0} {$bit < 2} {incr bit} {
  dict set inputs "queue_count_n\[$bit\]" [pin_net [register u_fetch.queue_count $bit] QN]
}
dict set inputs header_waiting_n [pin_net [register u_fetch.header_waiting] QN]
dict set inputs issue_count_next [pin_net [register u_fetch.issue_count 0] D]
dict set inputs issue_count_n [pin_net [register u_fetch.issue_count 0] QN]
dict set inputs reset_third_n [pin_net [register u_eng_reset.domain_third] QN]
dict set inputs scan_mode [port_inner_net scan_mode]
dict set inputs req_ready [port_inner_net l2r_req_ready]
set valid_buffer [port_driver l2r_req_valid]
dict set inputs valid_old [pin_net $valid_buffer A]
dict set inputs response_valid_old [pin_net [register u_fetch.response_valid] D]
dict set inputs response_error_old [pin_net [register u_fetch.response_error] D]

# Take the clock and scan enable of the queue's own flops
set anchor [register u_fetch.queue_count 0]

# Stitch the new flops into chains after fetch flops whose outputs have time to
# spare (over 100 ps at SS on release 1.0), the first three on chains of their own.
# Anchors on the queue and issue counts slowed their paths by the added scan wire.
set chain_candidates {u_fetch.second_tag 1 u_fetch.second_tag 3 u_fetch.second_tag 5 u_fetch.read_error {}
  u_fetch.header_error {} u_fetch.release_last {} u_fetch.second_tag 2 u_fetch.second_tag 4 u_fetch.second_tag 6}
set chain_anchor_count 3
dict set inputs clk [pin_net $anchor CLK]
set scan_enable [pin_net $anchor SE]
log_step "eco: [dict size $inputs] released nets found, clock [[dict get $inputs clk] getName]"

# Connect a pin, lifting dont_touch from the port nets and buffers for the edit
proc connect_pin {iterm net} {
  set inst [$iterm getInst]
  set held_net [$net isDoNotTouch]
  set held_inst [$inst isDoNotTouch]
  set old [$iterm getNet]
  set held_old [expr {$old ne "NULL" && [$old isDoNotTouch]}]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  if {$held_old} {
    $old setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $net setDoNotTouch $held_net
  $inst setDoNotTouch $held_inst
  if {$held_old} {
    $old setDoNotTouch 1
  }
}

# Read the patch netlist
proc read_patch {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  regsub -all {/\*.*?\*/} $text {} text
  set cells {}
  foreach {all master name body} [regexp -all -inline {(\w+)\s+(\\\S+|[\w$]+)\s*\(([^;]*)\);} $text] {
    if {$master eq "module"} continue
    set pins {}
    foreach {all pin net} [regexp -all -inline {\.(\w+)\(\s*([^()\s]+)\s*\)} $body] {
      lappend pins $pin $net
    }
    lappend cells [list $master [string trimleft $name \\] $pins]
  }
  return $cells
}
set cells [read_patch $patch_netlist]
log_step "eco: [llength $cells] cells in $patch_netlist"

# Name each register as the patched synthesis does
set handle [open $patched_synthesis]
set synthesized [read $handle]
close $handle
proc synthesized_name {text base} {
  set pattern [string map {[ \\[ ] \\] . \\. $ \\$} $base]
  if {![regexp "\\\\(u_fetch\\.$pattern\\$\\S+)" $text -> name]} {
    error "eco: the patched synthesis has no register u_fetch.$base"
  }
  regsub -all {[][]} $name {\\&} name
  return $name
}

# Create the cells inside u_fetch, each flop as its scan twin
set outputs {request_taken valid_new response_valid_new response_tag_new response_error_new}
set new_nets [dict create]
set new_insts {}
set new_flops {}
proc patch_net {name} {
  upvar #0 inputs inputs new_nets new_nets block block
  if {[dict exists $inputs $name]} {
    return [dict get $inputs $name]
  }
  if {![dict exists $new_nets $name]} {
    regsub -all {[][]} $name _ plain
    dict set new_nets $name [odb::dbNet_create $block "u_fetch.eco1_net[string trim $plain _]"]
  }
  return [dict get $new_nets $name]
}
foreach cell $cells {
  lassign $cell master name pins
  if {[regexp {^(\w+)(\[\d+\])?\$} $name -> base bit]} {
    regsub $scan_swap_from $master $scan_swap_to master
    set inst_name [synthesized_name $synthesized "$base$bit"]
    lappend new_flops $inst_name
  } else {
    set inst_name "u_fetch.eco1_[string trim $name _]"
  }
  set master_object [$db findMaster $master]
  if {$master_object eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $master_object $inst_name]
  foreach {pin net} $pins {
    connect_pin [$inst findITerm $pin] [patch_net $net]
  }
  if {[string match SDFH* $master]} {
    connect_pin [$inst findITerm SE] $scan_enable
  }
  lappend new_insts $inst
}
log_step "eco: created [llength $new_insts] cells, [llength $new_flops] of them flops, and [dict size $new_nets] nets"

# Read each released net through a buffer beside its driver
# Loads of the patch spread over the fetch slowed the released paths of the
# net, such as those from issue_count[0] (run eco-1).
set tap_master [$db findMaster $tap_buffer]
set taps [dict create]
set tap_count 0
foreach {name net} $inputs {
  # The nets whose released loads move to the patch need no buffer, and the
  # queue count feeds l2r_req_valid, which has no time for one
  if {[regexp {^(clk|req_ready|valid_old|response_\w+_old.*|queue_count_n.*)$} $name]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] in $new_insts} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} continue
  set tap [odb::dbInst_create $block $tap_master "u_fetch.eco1_tap_[incr tap_count]"]
  set tapped [odb::dbNet_create $block "u_fetch.eco1_tap_net$tap_count"]
  connect_pin [$tap findITerm A] $net
  [$tap findITerm Y] connect $tapped
  foreach iterm $loads {
    connect_pin $iterm $tapped
  }
  dict set taps $tap $net
  dict set new_nets "tap$tap_count" $tapped
  lappend new_insts $tap
}
log_step "eco: [dict size $taps] released nets read through buffers"

# Move the released loads onto the patch's nets
set touched [dict create]
proc touch {net} {
  upvar #0 touched touched
  dict set touched [$net getName] $net
}
set ready [dict get $inputs req_ready]
set taken [dict get $new_nets request_taken]
foreach iterm [$ready getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && $inst ni $new_insts} {
    connect_pin $iterm $taken
  }
}
log_step "eco: [llength [$taken getITerms]] pins moved from [$ready getName] to request_taken"
touch $ready

# Give the ready port a buffer of its own, since it now meets the patch's logic
if {[llength [$ready getBTerms]] > 0} {
  set port_buffer [odb::dbInst_create $block [$db findMaster $port_buffer_cell] "u_fetch.eco1_ready_buffer"]
  set buffered [odb::dbNet_create $block "u_fetch.eco1_ready_net"]
  set patch_loads [lmap iterm [$ready getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  connect_pin [$port_buffer findITerm A] $ready
  [$port_buffer findITerm Y] connect $buffered
  foreach iterm $patch_loads {
    connect_pin $iterm $buffered
  }
  dict set new_nets ready_buffered $buffered
  lappend new_insts $port_buffer
  set port_box [[lindex [$ready getBTerms] 0] getBBox]
  set port_place [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
  log_step "eco: [$ready getName] now drives $port_buffer_cell before the patch"
}
connect_pin [$valid_buffer findITerm A] [dict get $new_nets valid_new]
touch [dict get $inputs valid_old]
foreach {register pin bits output} {
  u_fetch.response_valid D {""} response_valid_new
  u_fetch.response_error D {""} response_error_new
  u_fetch.response_tag D {0 1 2 3 4 5 6} response_tag_new
} {
  foreach bit $bits {
    set inst [register $register $bit]
    set old [pin_net $inst $pin]
    touch $old
    set name [expr {$bit eq "" ? $output : "$output\[$bit\]"}]
    connect_pin [$inst findITerm $pin] [dict get $new_nets $name]
  }
}
foreach net [dict values $new_nets] {
  touch $net
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      touch [$iterm getNet]
    }
  }
}
global_connect

# Place each new cell beside the released loads that it drives
# A cell that drives no released pin goes beside the released pins that it
# reads, and is then pulled toward its new neighbors.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc mean {points} {
  list [expr {[::tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / [llength $points]}] \
    [expr {[::tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / [llength $points]}]
}
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set new_net_names [dict create]
foreach net [dict values $new_nets] {
  dict set new_net_names [$net getName] 1
}
set position [dict create]
set anchors [dict create]
set fixed [dict create]
foreach inst $new_insts {
  set loads {}
  set sources {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || $net eq $scan_enable} continue
    if {[llength [$net getITerms]] > 24} continue
    foreach other [$net getITerms] {
      set neighbor [$other getInst]
      if {[dict exists $new_names [$neighbor getName]]} continue
      if {[$iterm isOutputSignal] && [$other isInputSignal]} {
        lappend loads [center $neighbor]
      } elseif {[$iterm isInputSignal]} {
        lappend sources [center $neighbor]
      }
    }
  }
  if {[info exists port_buffer] && $inst eq $port_buffer} {
    dict set fixed $inst 1
    dict set position $inst $port_place
  } elseif {[dict exists $taps $inst]} {
    set driver [[dict get $taps $inst] getFirstOutput]
    set driver_points [expr {$driver eq "NULL" ? $sources : [list [center [$driver getInst]]]}]
    dict set fixed $inst 1
    dict set position $inst [mean $driver_points]
  } elseif {[llength $loads] > 0} {
    dict set fixed $inst 1
    dict set position $inst [mean $loads]
  }
  dict set anchors $inst $sources
}
set all_points [concat {*}[dict values $anchors]]
set start [mean $all_points]
foreach inst $new_insts {
  if {![dict exists $fixed $inst]} {
    dict set position $inst $start
  }
}

# Pull each free cell toward the released pins that it reads and its new neighbors
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_insts {
    if {[dict exists $fixed $inst]} continue
    set points [dict get $anchors $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $new_net_names [$net getName]]} continue
      foreach other [$net getITerms] {
        set neighbor [$other getInst]
        if {$neighbor ne $inst && [dict exists $new_names [$neighbor getName]]} {
          lappend points [dict get $position $neighbor]
        }
      }
    }
    if {[llength $points] > 0} {
      dict set position $inst [mean $points]
    }
  }
}
log_step "eco: [dict size $fixed] cells placed beside the released loads that they drive"

# Take out the fillers, keeping their names and places
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
log_step "eco: took out [llength $fillers] fillers"

# Lock every released cell until the ECO's placement ends, and legalize the new ones around them
# The repair legalizes its own buffers too, and moved twelve unlocked
# released cells by a site each (run eco-1).
set locked {}
set released_places [dict create]
foreach inst [$block getInsts] {
  if {$inst ni $new_insts && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
    dict set released_places [$inst getName] [$inst getLocation]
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
set moved 0.0
foreach inst $new_insts {
  lassign [dict get $position $inst] x y
  lassign [center $inst] cx cy
  set moved [expr {$moved + [microns [expr {abs($cx - $x) + abs($cy - $y)}]]}]
}
log_step [format "eco: legalized %d cells, %.1f um from their targets on average" [llength $new_insts] \
  [expr {$moved / [llength $new_insts]}]]

# Connect a pin of each new flop to the net on that pin of the nearest released
# scan flop whose net matches a pattern, at most two new flops on a net
proc share_nearest {pin pattern} {
  upvar #0 block block new_insts new_insts new_flops new_flops
  set candidates {}
  foreach inst [$block getInsts] {
    if {$inst in $new_insts || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [string match $pattern [$net getName]]} {
      lappend candidates [list {*}[center $inst] $net]
    }
  }
  set added [dict create]
  foreach name $new_flops {
    set inst [$block findInst $name]
    lassign [center $inst] x y
    set best ""
    foreach candidate $candidates {
      lassign $candidate cx cy net
      if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= 2} continue
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    connect_pin [$inst findITerm $pin] $best
    dict incr added [$best getName]
    touch $best
  }
  return [dict size $added]
}

# Hang each new flop on the nearest leaf of the engine clock
# All sixteen on the queue's own leaf raised its slew to 105 ps and delayed
# the clock of its released flops.
set leaves [share_nearest CLK clknet_leaf_*_clk_eng]
touch [dict get $inputs clk]
log_step "eco: [llength $new_flops] flops on $leaves clock leaves"

# Take the scan enable of the nearest released scan flop
# All 83 on the queue's own scan enable net gave it a slew of 1.5 ns (signoff-9).
set enables [share_nearest SE *]
touch $scan_enable
log_step "eco: [llength $new_flops] flops on $enables scan enable nets"

# Walk every chain from its port through the buffers and inverters that repair put on it
proc next_in_chain {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          lappend further [pin_net $inst Y]
        }
      }
    }
    set nets $further
  }
  return ""
}
proc walk_chain {port_net} {
  set flops {}
  set next [next_in_chain $port_net]
  while {$next ne "" && [llength $flops] <= 1000} {
    lappend flops [$next getName]
    set next [next_in_chain [pin_net $next QN]]
  }
  return $flops
}
proc walk_all_chains {} {
  set chains {}
  for {set index 0} {[[ord::get_db_block] findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    lappend chains [walk_chain [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]]
  }
  return $chains
}
set chains_before [walk_all_chains]
set chain_of [dict create]
set index 0
foreach chain $chains_before {
  foreach name $chain {
    dict set chain_of $name $index
  }
  incr index
}

# Stitch the new flops into the chains of the first anchors that have room
set remaining [lmap name $new_flops { $block findInst $name }]
set used_chains {}
foreach {base bit} $chain_candidates {
  if {[llength $used_chains] == $chain_anchor_count} break
  set chain_anchor [register $base $bit]
  set index [dict get $chain_of [$chain_anchor getName]]
  set wanted [expr {([llength $remaining] + $chain_anchor_count - [llength $used_chains] - 1) \
    / ($chain_anchor_count - [llength $used_chains])}]
  set room [expr {$scan_chain_limit - [llength [lindex $chains_before $index]]}]
  if {$index in $used_chains || $room < $wanted} continue
  set chain_next ""
  foreach iterm [[pin_net $chain_anchor QN] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set chain_next $iterm
    }
  }
  if {$chain_next eq ""} continue
  lappend used_chains $index

  # Take the nearest flops first
  set previous $chain_anchor
  set order {}
  while {[llength $order] < $wanted && [llength $remaining] > 0} {
    lassign [center $previous] px py
    set best ""
    foreach inst $remaining {
      lassign [center $inst] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    connect_pin [$best findITerm SI] [pin_net $previous QN]
    touch [pin_net $best QN]
    lappend order $best
    set previous $best
    set remaining [lsearch -all -inline -exact -not $remaining $best]
  }
  touch [$chain_next getNet]
  connect_pin $chain_next [pin_net $previous QN]
  log_step "eco: [llength $order] flops stitched into chain $index after [$chain_anchor getName]"
}
if {[llength $remaining] > 0} {
  error "eco: [llength $remaining] new flops found no room in the chains"
}

# Rewrite the chain list with the new lengths
set handle [open $::env(ECO_START_DIR)/scan_chains.txt]
set chain_lines [split [string trim [read $handle]] \n]
close $handle
set chains_after [walk_all_chains]
set handle [open $eco_dir/scan_chains.txt w]
puts $handle [lindex $chain_lines 0]
foreach line [lrange $chain_lines 1 end] {
  lassign [regexp -all -inline {\S+} $line] index clock count first last
  set flops [lindex $chains_after $index]
  if {[lindex $flops 0] ne $first || [lindex $flops end] ne $last} {
    error "eco: chain $index no longer runs from $first to $last"
  }
  if {[llength $flops] != $count} {
    log_step "eco: chain $index now holds [llength $flops] flops, $count before"
  }
  if {[llength $flops] > $scan_chain_limit} {
    error "eco: chain $index holds [llength $flops] flops, over the limit of $scan_chain_limit"
  }
  puts $handle "$index $clock [llength $flops] $first $last"
}
close $handle

# Route the touched nets again
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
log_step "eco: [dict size $touched] nets to route again"
set handle [open $reports/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $handle $name
}
close $handle
estimate_parasitics -global_routing
report_scenes $reports/eco_groute_slack_before.txt

# Size and buffer the new logic where timing asks for it, with every released cell and net held
# The wires of the new nets are only estimated here, from the global routes.
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $new_net_names [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
log_step "eco: [llength $held_cells] cells and [llength $held_nets] nets held for the repair"
set names_before [dict create]
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
}
set net_names_before [dict create]
foreach net [$block getNets] {
  dict set net_names_before [$net getName] 1
}
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement

# Check that no released cell moved, and free them again
set moved_cells 0
foreach inst $locked {
  if {[$inst getLocation] ne [dict get $released_places [$inst getName]]} {
    incr moved_cells
  }
  $inst setPlacementStatus PLACED
}
if {$moved_cells > 0} {
  error "eco: $moved_cells released cells moved during the ECO's placement"
}
log_step "eco: no released cell moved"
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
global_route -end_incremental

# Name the repair's cells and nets inside u_fetch, as the other new ones
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $names_before [$inst getName]]} {
    $inst rename "u_fetch.eco1_repair_[incr added]"
  }
}
set added_nets 0
foreach net [$block getNets] {
  if {![dict exists $net_names_before [$net getName]]} {
    $net rename "u_fetch.eco1_repair_net[incr added_nets]"
  }
}
log_step "eco: the repair added $added cells and $added_nets nets"
estimate_parasitics -global_routing
report_scenes $reports/eco_groute_slack.txt
write_guides $run_dir/9_eco_groute.guide
save_stage 9_eco_groute

# Route the touched nets in detail
detailed_route -output_drc $reports/eco_droute_drc.rpt -droute_end_iter $droute_end_iteration -verbose 1
set markers [count_markers $reports/eco_droute_drc.rpt]
log_step "eco: router violations after detailed routing: $markers"
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
log_step "eco: antenna violations after detailed routing: $antennas"
save_stage 10_eco_droute
set handle [open $run_dir/eco_fillers.txt w]
foreach filler $fillers {
  puts $handle $filler
}
close $handle
if {$markers > 0 || $antennas > 0} {
  error "eco: detailed routing left $markers router and $antennas antenna violations, see $reports"
}
