# Routed block timing and hand-off constraints

source $::env(KIT_TCL)
source scripts/port_slack.tcl
source scripts/read_constraints.tcl
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set run $::env(TIMING_RUN)
set started [clock seconds]
proc step {text} {
  puts "block timing: $text ([expr {[clock seconds] - $::started}] s)"
}

# Read one corner, the routed netlist and its parasitics
read_corner_cells $corner
read_verilog $::env(TIMING_NETLIST)
link_design tce_top
read_spef $::env(TIMING_SPEF)
step "read $::env(TIMING_NETLIST) and its parasitics at [string toupper $corner]"

# Read the constraints of the mode behind the built tree, as sign-off does
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
step "read $::env(TIMING_SDC) ($mode)"

# Find the clock arrival that each port budget counts from
set written $::env(TIMING_HANDOFF_SDC).written
write_sdc -no_timestamp -digits 4 $written
set arrivals [dict create]
foreach {key pin} [array get ::clock_arrival::chosen] {
  set name [get_full_name $pin]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "block timing: no clock arrival at the reference pin $name"
  }
  dict set arrivals $name [list [lindex [split $key ,] 0] $early $late]
  step [format "budgets of %s count from %s, early %.2f ps, late %.2f ps" [lindex [split $key ,] 0] $name $early $late]
}
if {[dict size $arrivals] == 0} {
  error "block timing: the constraints chose no reference pin, so the budgets cannot be resolved"
}

# Resolve every delay that counts from a reference pin to a number at the clock port
# A -max delay counts from the late arrival and a -min delay from the early one, as
# the timer uses them, so the numbers time the ports exactly as the reference pin did.
set input [open $written]
set lines [split [read $input] \n]
close $input
set resolved {}
set budgets [dict create]
set count 0
foreach line $lines {
  if {[string match "current_design *" $line]} continue
  if {[string match "*-reference_pin*" $line]} {
    if {![regexp {^set_(input|output)_delay (-?[\d.]+) (.*) -reference_pin \[get_pins \{(.*?)\}\] (\[get_ports \{(.*?)\}\])$} \
            $line -> direction value middle pin target port]} {
      error "block timing: cannot resolve '$line'"
    }
    lassign [dict get $arrivals $pin] clock early late
    set side [expr {[regexp {(^| )-max( |$)} $middle] ? "max" : "min"}]
    set reference [expr {$side eq "max" ? $late : $early}]
    set number [expr {$direction eq "input" ? $value + $reference : $value - $reference}]
    if {$side eq "max"} {
      dict set budgets $port [format %g $value]
    }
    set line [format "set_%s_delay %.2f %s %s" $direction $number $middle $target]
    incr count
  }
  lappend resolved $line
}
file delete $written

# Write the hand-off constraints
set output [open $::env(TIMING_HANDOFF_SDC) w]
puts $output "# Hand-off constraints of tce_top, $mode mode at [string toupper $corner]"
puts $output "# Written by scripts/block_timing.tcl from $::env(TIMING_SDC) on layout run $run. Do not edit."
puts $output "#"
puts $output "# Each port budget counts from the mean clock arrival at the registers. On this layout that is"
puts $output "# the arrival at the register below, which is added to input delays and taken from output delays,"
puts $output "# the late arrival for -max and the early one for -min. Use the file of the corner that you time."
dict for {pin values} $arrivals {
  lassign $values clock early late
  puts $output [format "#   %s: %s, early %.2f ps, late %.2f ps" $clock $pin $early $late]
}
puts $output "# The reset inputs are asynchronous. Their bound of one engine period keeps the wire to each"
puts $output "# synchronizer short, and they have no hold check. scan_en and scan_mode select the mode."
foreach line $resolved {
  puts $output $line
}
close $output
step "wrote $::env(TIMING_HANDOFF_SDC), $count port delays resolved"

# Write the slack of every port
write_port_slacks $::env(TIMING_PORTS) $budgets
step "wrote $::env(TIMING_PORTS)"

# Measure the worst slack between register groups
proc worst {delay from to} {
  set path [lindex [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return "none"
  }
  return [format "%.2f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
set figures [open $::env(TIMING_FIGURES) w]
puts $figures "corner $corner"
puts $figures "mode $mode"
set clock_registers [dict create]
foreach clock {clk_eng clk_ctl} {
  dict set clock_registers $clock [all_registers -clock $clock -edge_triggered]
}
foreach {name from to} [list \
    ctl_to_ctl [dict get $clock_registers clk_ctl] [dict get $clock_registers clk_ctl] \
    eng_to_ctl [dict get $clock_registers clk_eng] [dict get $clock_registers clk_ctl] \
    ctl_to_eng [dict get $clock_registers clk_ctl] [dict get $clock_registers clk_eng]] {
  foreach {kind delay} {setup max hold min} {
    puts $figures "$name $kind [worst $delay $from $to]"
  }
}
foreach {kind delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  puts $figures "all $kind [format "%.2f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]"
}
step "measured the register groups"

# Count the flops whose clock passes a clock gate
# Walk down from each gate's output through buffers and inverters to the clock pins.
set flop_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] ni $::env(TIMING_MACRO_CELLS)} {
    dict set flop_pins [get_full_name $pin] 1
  }
}
set gated [dict create]
set gates 0
foreach cell [get_cells -hierarchical *] {
  if {![string match $::env(TIMING_GATE_CELLS) [get_property $cell ref_name]]} continue
  incr gates
  set frontier [get_pins -of_objects $cell -filter "direction == output"]
  while {[llength $frontier] > 0} {
    set next {}
    foreach driver $frontier {
      foreach net [get_nets -quiet -of_objects $driver] {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set load_name [get_full_name $load]
          if {[dict exists $flop_pins $load_name]} {
            dict set gated $load_name 1
            continue
          }
          set load_cell [get_cells -of_objects $load]
          set library_cell [get_lib_cells -quiet -of_objects $load_cell]
          if {$library_cell ne "" && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
            lappend next {*}[get_pins -of_objects $load_cell -filter "direction == output"]
          }
        }
      }
    }
    set frontier $next
  }
}
puts $figures "gated_flops [dict size $gated] [dict size $flop_pins] $gates"
close $figures
step "[dict size $gated] of [dict size $flop_pins] flops behind $gates clock gates"
