# Port slack table

# Write the worst setup and hold slack through each port, with the -max delay that the constraints give it
# A port that reaches no timing check, or that no check reaches, has none.
proc write_port_slacks {file {budgets {}}} {
  set handle [open $file w]
  puts $handle "# port direction budget_ps setup_ps hold_ps"
  set count 0
  set ports [dict create]
  foreach object [get_ports *] {
    dict set ports [get_full_name $object] $object
  }
  foreach port [lsort -dictionary [dict keys $ports]] {
    set object [dict get $ports $port]
    set direction [get_property $object direction]
    set connected 0
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $port]] {
      set connected 1
    }
    set slacks {}
    foreach property {slack_max slack_min} {
      set value [get_property $object $property]
      if {!$connected || ![string is double -strict $value] || abs($value) > 1e20} {
        lappend slacks none
      } else {
        lappend slacks [format %.2f $value]
      }
    }
    set budget [expr {[dict exists $budgets $port] ? [dict get $budgets $port] : "none"}]
    puts $handle [concat $port $direction $budget $slacks]
    incr count
  }
  close $handle
  puts "port slack: $count ports written to $file"
}
