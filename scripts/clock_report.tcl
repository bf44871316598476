# Clock tree report

source flow/settings.tcl
source $kit_paths
set database $::env(CLOCK_REPORT_DB)
set corner $::env(CLOCK_REPORT_CORNER)
set report_file $::env(CLOCK_REPORT_FILE)
set wires [expr {[info exists ::env(CLOCK_REPORT_WIRES)] ? $::env(CLOCK_REPORT_WIRES) : "placement"}]

# Load one corner only, so every arrival belongs to it
switch $corner {
  ss { set libraries $kit_libs_ss }
  tt { set libraries $kit_libs_tt }
  ff { set libraries $kit_libs_ff }
  default { error "clock report: unknown corner '$corner'" }
}
foreach file $libraries {
  read_liberty $file
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $kit_set_rc
set_wire_rc -clock -layer $clock_wire_layer
switch $wires {
  placement { estimate_parasitics -placement }
  global { estimate_parasitics -global_routing }
  default { read_spef $wires }
}
puts "clock report: $database at $corner, wires from $wires"

set output [open $report_file w]
set failures 0
proc note {text} {
  global output
  puts $output $text
  puts "clock report: $text"
}
proc judge {name ok text} {
  global failures
  if {!$ok} {
    incr failures
  }
  note [format "%-4s %s: %s" [expr {$ok ? "pass" : "FAIL"}] $name $text]
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Collect the registers that meet a port through logic alone
# Clocks, resets and the scan controls carry no port budget.
set inputs {}
foreach port [all_inputs] {
  if {![string match clk_* [get_full_name $port]] && [get_full_name $port] ni [concat $reset_ports {scan_en scan_mode}]} {
    lappend inputs $port
  }
}
set outputs [all_outputs]
set port_cells [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  if {[get_property $pin is_port]} continue
  dict set port_cells [get_full_name [get_property $pin instance]] 1
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {[get_property $pin is_port]} continue
  dict set port_cells [get_full_name [get_property $pin instance]] 1
}
note "corner $corner, [dict size $port_cells] cells on port paths"

# Sort the macro and clock gate clock pins by clock, since they are no registers to the timer
set others [dict create]
foreach cell [get_cells -hier *] {
  set lib_cell [get_property $cell ref_name]
  if {$lib_cell in [list $staging_master $rob_master]} {
    set kind macro
  } elseif {[string match $clock_gate_pattern $lib_cell]} {
    set kind gate
  } else {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} continue
    foreach clock [get_property $pin clocks] {
      dict lappend others "[get_name $clock] $kind" $pin
    }
  }
}

# Measure each clock at its register, macro and clock gate pins
note [format "%-8s %-7s %6s %8s %8s %8s %7s" clock sinks kind "min ps" "mean ps" "max ps" "skew ps"]
set worst_slew 0.0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set period [get_property $clock period]
  set middles {}
  set port_middles {}
  set slews {}
  foreach kind {flop macro gate} {
    set arrivals($kind) {}
    if {$kind eq "flop"} {
      set pins [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
    } elseif {[dict exists $others "$clock_name $kind"]} {
      set pins [dict get $others "$clock_name $kind"]
    } else {
      set pins {}
    }
    foreach pin $pins {
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {$late eq "" || $early eq ""} {
        judge "$clock_name arrival" 0 "no arrival at [get_full_name $pin]"
        continue
      }
      lappend arrivals($kind) $late
      lappend slews [get_property $pin slew_max]
      if {$kind eq "flop"} {
        set cell [get_full_name [get_property $pin instance]]
        set middle [expr {($early + $late) / 2.0}]
        lappend middles $middle
        if {[dict exists $port_cells $cell]} {
          lappend port_middles [list $middle $cell]
        }
      }
    }
  }
  if {[llength $arrivals(flop)] == 0} {
    judge "$clock_name registers" 0 "no register clock pin has an arrival"
    continue
  }
  foreach kind {flop macro gate} {
    if {[llength $arrivals($kind)] == 0} continue
    set sorted [lsort -real $arrivals($kind)]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    note [format "%-8s %-7d %6s %8.1f %8.1f %8.1f %7.1f" $clock_name [llength $sorted] $kind \
      $low [mean $sorted] $high [expr {$high - $low}]]
  }

  # Hold the port registers to the window around the mean of all registers
  set reference [mean $middles]
  set limit [expr {min($port_skew_limit, $port_skew_share * $period)}]
  set worst 0.0
  set worst_name ""
  foreach item $port_middles {
    lassign $item middle name
    if {abs($middle - $reference) > abs($worst)} {
      set worst [expr {$middle - $reference}]
      set worst_name $name
    }
  }
  set clock_slew [tcl::mathfunc::max {*}$slews]
  set worst_slew [expr {max($worst_slew, $clock_slew)}]
  note [format "%-8s mean arrival %.1f ps (midway between early and late), largest clock pin slew %.1f ps" \
    $clock_name $reference $clock_slew]
  if {[llength $port_middles] == 0} {
    judge "$clock_name port registers" 0 "no register on a port path"
  } else {
    set spread [lmap item $port_middles { expr {[lindex $item 0] - $reference} }]
    set spread [lsort -real $spread]
    judge "$clock_name port registers" [expr {abs($worst) <= $limit}] [format \
      "%d registers from %+.1f to %+.1f ps of the mean, worst %s, limit %.1f ps" \
      [llength $port_middles] [lindex $spread 0] [lindex $spread end] $worst_name $limit]
  }
}

# Hold the clock pin slew to its limit at the typical corner
if {$corner eq "tt"} {
  judge "clock pin slew" [expr {$worst_slew <= $clock_slew_limit}] \
    [format "largest %.1f ps at tt, limit %.1f ps" $worst_slew $clock_slew_limit]
}

close $output
if {$failures > 0} {
  error "clock report: $failures figure(s) out of their limits, see $report_file"
}
puts "clock report: wrote $report_file"
