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

proc read_libraries {} {
  global kit_libs_ss kit_libs_ff kit_macro_libs
  define_corners ss ff
  foreach file [concat $kit_libs_ss $kit_macro_libs] {
    read_liberty -corner ss $file
  }
  foreach file [concat $kit_libs_ff $kit_macro_libs] {
    read_liberty -corner ff $file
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
  global kit_set_rc signal_layers clock_layers dont_use_cells
  source $kit_set_rc
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use $dont_use_cells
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
