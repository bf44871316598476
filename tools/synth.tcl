# Synthesis of tce_top

# Take the settings from make
set out $::env(SYNTH_DIR)
set vts $::env(SYNTH_VTS)
set sdc $::env(SYNTH_SDC)
set_thread_count $::env(SYNTH_THREADS)
file mkdir $out/reports
source $::env(KIT_DIR)/kit.tcl
puts "synth: top tce_top, Vt flavours $vts, $::env(SYNTH_THREADS) threads, results in $out"

# Read the SS cell Liberty, then the macros, whose typical view must not set the units
set libraries {}
foreach vt $vts {
    foreach lib $kit_libs_ss {
        if {[regexp "_${vt}VT_SS_" [file tail $lib]]} { lappend libraries $lib }
    }
}
foreach lib [concat $libraries $kit_macro_libs] {
    read_liberty $lib
}
read_lef {*}[concat $kit_tech_lef $kit_cell_lefs $kit_macro_lefs]
puts "synth: read [llength $libraries] cell libraries and [llength $kit_macro_libs] macro libraries"

# Bar flops without a scan twin, latches and scan flops, and the platform's narrow cells
set_dont_use {*/DFFHQx4_* */DFFLQx4_* */DFFASRHQNx1_* */DHLx* */DLLx* */SDF* */*x1p*_ASAP7_* */*xp*_ASAP7_*}

# Keep every register of the source under its own name and polarity, so the RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set sources [concat rtl/tce_defaults.svh [lsort [glob rtl/*.sv]]]
read_rtl -top tce_top -include rtl {*}$sources
link_design tce_top
puts "synth: linked [llength $sources] source files"

# Keep the instantiated clock gates, also one whose enable is constant
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates kept"

# Read the functional constraints
read_sdc -read_dir /opt/signoff $sdc
file copy -force $sdc $out/tce_top.sdc

# Build
synthesize -stages $out/stages
write_netlist $out/tce_top.v
puts "synth: wrote $out/tce_top.v"

# Report
report_results > $out/reports/results.txt
report_cell_usage -flat > $out/reports/cells.txt
report_design_area > $out/reports/area.txt
report_checks -path_count 20 -digits 1 > $out/reports/paths.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_check_types > $out/reports/electrical.txt
report_self_check > $out/reports/self_check.txt

# Count cells, flops, macros and Vt flavours
set counts [dict create cells 0 flops 0 gates 0 macros 0 cell_area 0.0 macro_area 0.0 L 0 R 0 SL 0]
set areas [dict create]
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {![dict exists $areas $master]} {
        dict set areas $master [get_property [get_lib_cells */$master] area]
    }
    set area [dict get $areas $master]
    if {[string match fake* $master]} {
        dict incr counts macros
        dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
        continue
    }
    dict incr counts cells
    dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} { dict incr counts flops }
    if {[string match ICG* $master]} { dict incr counts gates }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} { dict incr counts $vt }
}
set cells [dict get $counts cells]
set summary [open $out/reports/summary.txt w]
puts $summary "cells           $cells"
puts $summary "flops           [dict get $counts flops]"
puts $summary "clock_gates     [dict get $counts gates]"
puts $summary "macros          [dict get $counts macros]"
puts $summary [format "cell_area_um2   %.1f" [dict get $counts cell_area]]
puts $summary [format "macro_area_um2  %.1f" [dict get $counts macro_area]]
foreach vt {L R SL} {
    puts $summary [format "share_%-4s      %.1f%%" $vt [expr {100.0 * [dict get $counts $vt] / max($cells, 1)}]]
}
set worst [worst_slack -max]
puts $summary "worst_slack_ps  [expr {$worst > 1e20 ? {none} : [format %.1f $worst]}]"
puts $summary [format "tns_ps          %.1f" [total_negative_slack -max]]
close $summary
puts "synth: [string trim [read [set channel [open $out/reports/summary.txt]]]]"
close $channel

# Hold the SLVT share to the specification's limit
set slvt [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]
if {$slvt > 25.0} {
    puts "synth: FAIL SLVT is [format %.1f $slvt]% of the cells, over the limit of 25%"
    exit 1
}
puts "synth: SLVT share [format %.1f $slvt]% is within 25%"
