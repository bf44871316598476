# Shared stage set-up

source $kit_paths
file mkdir $run_dir

proc log_step {text} {
  puts "\[flow\] $text"
}

# Source a stage hook of the tools in use, when the make include names a folder of them
proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)] || $::env(FLOW_HOOKS) eq ""} {
    return
  }
  set file $::env(FLOW_HOOKS)/$name.tcl
  if {[file exists $file]} {
    log_step "hook $file"
    uplevel #0 [list source $file]
  }
}

proc read_libraries {{corners {ss ff}}} {
  global kit_macro_libs
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [concat [set ::kit_libs_$corner] $kit_macro_libs] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_physical {} {
  global kit_tech_lef kit_cell_lefs kit_macro_lefs
  read_lef $kit_tech_lef
  foreach file [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $file
  }
}

proc set_layout_rules {} {
  global kit_set_rc signal_layers clock_layers dont_use_cells flop_padding_masters flop_padding_sites
  source $kit_set_rc
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use $dont_use_cells

  # Keep free sites beside each scan flop in every placement step
  set flops {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match $flop_padding_masters [$master getName]]} {
        lappend flops [$master getName]
      }
    }
  }
  set_placement_padding -masters $flops -left $flop_padding_sites -right $flop_padding_sites
}

# Open the database of an earlier stage with timing
proc open_stage {name} {
  global run_dir sdc_func
  log_step "open $run_dir/$name.odb"
  read_libraries
  read_db $run_dir/$name.odb
  read_sdc $sdc_func
  set_layout_rules
}

# Open a database behind the clock tree with both modes, each at all three corners
# Sign-off checks hold at TT as well, so the repairs see TT too.
proc open_modes {name {macro_guard 1}} {
  global run_dir sdc_func sdc_shift clock_wire_layer macro_hold_uncertainty
  log_step "open $run_dir/$name.odb in func and shift"
  read_libraries {ss ff tt}
  read_db $run_dir/$name.odb
  set ::clock_tree_built 1
  read_sdc -mode func $sdc_func
  read_sdc -mode shift $sdc_shift
  foreach corner {ss ff tt} {
    define_scene ${corner}_shift -mode shift -liberty [set ::kit_libs_$corner]
  }
  foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_layout_rules
  set_wire_rc -clock -layer $clock_wire_layer

  # Guard hold at the macro inputs during repairs
  if {$macro_guard} {
    set pins [macro_clock_pins]
    foreach mode {shift func} {
      set_mode $mode
      set_clock_uncertainty -hold $macro_hold_uncertainty $pins
    }
    log_step "hold uncertainty $macro_hold_uncertainty ps at [llength $pins] macro clock pins"
  }
}

proc macro_instances {} {
  global staging_master rob_master
  return [get_cells -hierarchical -filter "ref_name == $staging_master || ref_name == $rob_master" *]
}

proc macro_clock_pins {} {
  global macro_clock_pins
  set pins {}
  foreach pin [get_pins -of_objects [macro_instances]] {
    if {[get_name $pin] in $macro_clock_pins} {
      lappend pins $pin
    }
  }
  return $pins
}

# Repair slew, load and fanout with scan_en free
# Both modes hold scan_en constant, which keeps its buffer tree out of the
# repair, so the case is lifted while the repair runs.
proc repair_design_with_scan_enable {args} {
  foreach mode {shift func} {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
  }
  repair_design {*}$args
  foreach {mode value} {shift 1 func 0} {
    set_mode $mode
    set_case_analysis $value [get_ports scan_en]
  }
}

# Report the worst setup and hold slack of every scene
proc report_scenes {file} {
  set report [open $file w]
  foreach scene [get_scenes] {
    set name [get_name $scene]
    foreach {kind delay} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $name -group_path_count 1 -sort_by_slack] 0]
      set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
      puts $report "$name $kind $slack"
      log_step "$name $kind worst slack $slack ps"
    }
  }
  close $report
}

# Count the markers of a router violation report
proc count_markers {file} {
  if {![file exists $file]} {
    error "no violation report at $file"
  }
  set handle [open $file]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $count
}

proc save_stage {name} {
  global run_dir
  write_db $run_dir/$name.odb
  write_def $run_dir/$name.def
  log_step "saved $run_dir/$name.odb and $name.def"
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc master_area {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

proc insts_of_master {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  return $found
}
