# Scan queries

proc register_names {} {
  set block [ord::get_db_block]
  set names {}
  foreach cell [all_registers -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {![[$inst getMaster] isBlock]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Walk forward from some nets through combinational cells to the registers that they reach
proc registers_reached {nets registers} {
  set found {}
  set seen [dict create]
  set depth 0
  while {[llength $nets] > 0 && $depth < 8} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        if {[dict exists $registers $name]} {
          lappend found $name
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
    incr depth
  }
  return $found
}

# Find the two stages behind each reset port
proc reset_synchronizers {} {
  global reset_ports
  set block [ord::get_db_block]
  set registers [dict create]
  foreach name [register_names] {
    dict set registers $name 1
  }
  set found {}
  foreach port $reset_ports {
    set first [registers_reached [list [[$block findBTerm $port] getNet]] $registers]
    set outputs {}
    foreach name $first {
      foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend outputs [$iterm getNet]
        }
      }
    }
    set second [registers_reached $outputs $registers]
    if {[llength $first] == 0 || [llength $first] > 2 || [llength $second] == 0 || [llength $second] > 2} {
      error "reset synchronizer of $port: [llength $first] first and [llength $second] second stage flops"
    }
    lappend found {*}$first {*}$second
  }
  return [lsort -unique $found]
}

# Trace a register's clock back through buffers, inverters and clock gates to its port
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
