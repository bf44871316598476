# Constraints read without a message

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
