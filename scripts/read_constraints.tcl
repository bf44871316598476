# Constraints read without a message

# Read the kit's cells and macros of one corner
proc read_corner_cells {corner} {
  global kit_libs_ss kit_libs_tt kit_libs_ff kit_macro_libs
  switch $corner {
    ss { set libraries $kit_libs_ss }
    tt { set libraries $kit_libs_tt }
    ff { set libraries $kit_libs_ff }
    default { error "unknown corner '$corner'" }
  }
  foreach file [concat $libraries $kit_macro_libs] {
    read_liberty $file
  }
}

# Read an SDC file and fail on any warning or error that reading it raises
# An unmatched name is only a warning to the timer, and it would drop the constraint.
proc read_constraints {file} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} error]
  set messages [sta::redirect_string_end]
  set problems {}
  foreach line [split $messages \n] {
    if {[regexp {^(Warning|Error)} $line]} {
      lappend problems $line
    }
  }
  if {$failed} {
    lappend problems "Error: $error"
  }
  if {[llength $problems] > 0} {
    foreach line [lrange $problems 0 9] {
      puts "constraints: $line"
    }
    error "constraints: $file raised [llength $problems] messages"
  }
  puts "constraints: read $file without a message"
}
