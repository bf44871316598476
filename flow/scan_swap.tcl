# Scan flop swap

source flow/settings.tcl
source flow/common.tcl
source flow/scan_common.tcl
open_stage 2_pdn
set block [ord::get_db_block]
set db [ord::get_db]

# Leave the reset synchronizers out of the chains
set synchronizers [reset_synchronizers]
log_step "reset synchronizer flops: [llength $synchronizers]"
foreach name $synchronizers {
  log_step "  $name"
}

# Swap each plain flop for its scan twin with the same drive, pin for pin
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped [dict create]
set unswapped [dict create]
foreach name [lsort [register_names]] {
  if {$name in $synchronizers} continue
  set inst [$block findInst $name]
  set master_name [[$inst getMaster] getName]
  if {![regsub $scan_swap_from $master_name $scan_swap_to scan_name]} {
    if {![string match SDFH* $master_name] && ![string match ICG* $master_name]} {
      dict incr unswapped $master_name
    }
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  dict incr swapped "$master_name -> $scan_name"
}
global_connect

dict for {swap count} $swapped {
  log_step "swapped $count: $swap"
}
dict for {master count} $unswapped {
  log_step "not scannable, left out of the chains: $count $master"
}
log_step "scan_en now drives [llength [$scan_enable getITerms]] pins"

save_stage 3_scan_swap
