# Scan stitching

source flow/settings.tcl
source flow/common.tcl
source flow/scan_common.tcl
open_stage 4_place_global
set block [ord::get_db_block]

# Sort the scan flops by clock
set chains_by_clock [dict create]
set flops_by_clock [dict create]
foreach name [register_names] {
  set inst [$block findInst $name]
  if {[$inst findITerm SI] eq "NULL"} continue
  set clock [clock_port $inst]
  if {$clock ni $scan_clocks} {
    error "scan flop $name is clocked from '$clock', not from one of $scan_clocks"
  }
  dict lappend flops_by_clock $clock $inst
}

# Share the chain ports between the clocks by flop count
set total 0
set needed 0
dict for {clock flops} $flops_by_clock {
  incr total [llength $flops]
  incr needed [expr {([llength $flops] + $scan_chain_limit - 1) / $scan_chain_limit}]
}
if {$needed > $scan_chain_ports} {
  error "scan: $total flops need $needed chains of at most $scan_chain_limit, and there are $scan_chain_ports ports"
}
set given 0
dict for {clock flops} $flops_by_clock {
  set least [expr {([llength $flops] + $scan_chain_limit - 1) / $scan_chain_limit}]
  set share [expr {max($least, int(floor(double($scan_chain_ports) * [llength $flops] / $total)))}]
  dict set chains_by_clock $clock $share
  incr given $share
}
while {$given < $scan_chain_ports} {
  set longest ""
  dict for {clock flops} $flops_by_clock {
    set length [expr {double([llength $flops]) / [dict get $chains_by_clock $clock]}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $clock
      set longest_length $length
    }
  }
  dict incr chains_by_clock $longest
  incr given
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cut each clock's flops into strips by x, and run each strip down its west half and up its east half
set chains {}
dict for {clock flops} $flops_by_clock {
  set count [dict get $chains_by_clock $clock]
  set placed [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[center $inst] }]]
  set size [llength $placed]
  for {set k 0} {$k < $count} {incr k} {
    set strip [lrange $placed [expr {$k * $size / $count}] [expr {($k + 1) * $size / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set west [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set east [lsort -integer -index 2 [lrange $strip $half end]]
    set order [lmap item [concat $west $east] { lindex $item 0 }]
    set middle [lindex $strip $half 1]
    lappend chains [list $middle $clock $order]
  }
}

# Give the chains to the ports from west to east, as the ports stand on the north edge
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Remove a net that drives nothing, with the ties and buffers that drive only it
# Synthesis drives each scan output from one tie through a buffer of its own.
proc remove_dead_logic {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  set inputs {}
  if {$driver ne ""} {
    set master [[$driver getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
      return
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_logic $input
  }
}

set chains [lsort -integer -index 0 $chains]
set report [open $run_dir/scan_chains.txt w]
puts $report "chain clock flops first last"
set index 0
set scan_wire 0.0
foreach chain $chains {
  lassign $chain middle clock order
  set previous [port_net "scan_in\[$index\]"]
  set last ""
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    if {$last ne ""} {
      lassign [center $last] x0 y0
      lassign [center $inst] x1 y1
      set scan_wire [expr {$scan_wire + [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
    }
    set last $inst
  }

  # Drive the scan output from the last flop in place of its tie logic
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    remove_dead_logic $old
  }
  $port connect $previous
  puts $report "$index $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
  incr index
}
close $report

# Report the chains of each clock
dict for {clock flops} $flops_by_clock {
  set count [dict get $chains_by_clock $clock]
  log_step [format "scan %s: %d flops in %d chains, %d to %d flops a chain" $clock [llength $flops] $count \
    [expr {[llength $flops] / $count}] [expr {([llength $flops] + $count - 1) / $count}]]
}
log_step "scan: $total flops, $index chains, at least $needed needed at $scan_chain_limit flops a chain"
log_step [format "scan: %.0f um of flop-to-flop distance in all chains, %.1f um a flop" $scan_wire [expr {$scan_wire / $total}]]

save_stage 5_scan_stitch
