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

# Build hand-written priority searches and wide choices as trees; the fetch walker's
# find-first over 128 slices otherwise stays a chain of 128 links.
set_design_rules -rebuild choices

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

# Port budgets count from the mean clock arrival at the registers, which an ideal clock already
# gives. Zero latency stops the tool from charging its own clock tree estimate to every port.
set_clock_latency 0 [all_clocks]

# Build for speed at high effort. At a given clock the balanced goal judged the clock out of
# reach and relaxed every path (FLOW-042), while this goal meets it with SLVT well under the limit.
synthesize -goal speed -effort high -stages $out/stages
write_netlist $out/tce_top.v
puts "synth: wrote $out/tce_top.v"

# Report
report_results > $out/reports/results.txt
report_cell_usage -flat > $out/reports/cells.txt
report_design_area > $out/reports/area.txt
report_checks -path_count 20 -digits 1 -as_given > $out/reports/paths.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_check_types > $out/reports/electrical.txt
report_self_check > $out/reports/self_check.txt

# Count cells, flops, macros and Vt flavours
set control_flops [lmap flop [all_registers -clock clk_ctl -cells] { get_full_name $flop }]
set counts [dict create cells 0 flops 0 control_flops 0 gates 0 macros 0 cell_area 0.0 macro_area 0.0 L 0 R 0 SL 0]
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
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
        dict incr counts flops
        if {[get_full_name $cell] in $control_flops} { dict incr counts control_flops }
    }
    if {[string match ICG* $master]} { dict incr counts gates }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} { dict incr counts $vt }
}
set cells [dict get $counts cells]
set figures [list \
    cells $cells \
    flops [dict get $counts flops] \
    flops_clk_ctl [dict get $counts control_flops] \
    clock_gates [dict get $counts gates] \
    macros [dict get $counts macros] \
    cell_area_um2 [format %.1f [dict get $counts cell_area]] \
    macro_area_um2 [format %.1f [dict get $counts macro_area]]]
foreach vt {L R SL} {
    lappend figures share_$vt [format %.1f%% [expr {100.0 * [dict get $counts $vt] / max($cells, 1)}]]
}

# Add the estimated period and the slack at the given clock
set channel [open $out/reports/estimate.txt]
if {![regexp {period ([0-9.]+)} [read $channel] -> period]} {
    puts "synth: FAIL the estimate report gives no period"
    exit 1
}
close $channel
set given [get_property [get_clocks clk_eng] period]
set worst [worst_slack -max -as_given]
lappend figures clock_period_ps $given estimated_period_ps [format %.1f $period]
lappend figures estimated_slack_ps [format %.1f [expr {$given - $period}]]
lappend figures unrepaired_worst_slack_ps [expr {$worst > 1e20 ? "none" : [format %.1f $worst]}]
lappend figures unrepaired_tns_ps [format %.1f [total_negative_slack -max -as_given]]

set channel [open $out/reports/summary.txt w]
foreach {name value} $figures {
    puts $channel [format "%-26s %s" $name $value]
    puts [format "synth: %-26s %s" $name $value]
}
close $channel

# Hold the SLVT share to the specification's limit in a netlist that is laid out
# The synthesis of an ECO's patched RTL is only a reference for equivalence and
# gate-level simulation. Its layout is the released one with the patch, whose
# share the layout check holds, so its own share is only reported.
set slvt [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]
set reference [expr {[info exists ::env(SYNTH_REFERENCE)] && $::env(SYNTH_REFERENCE)}]
if {$slvt > 25.0 && $reference} {
    puts "synth: SLVT is [format %.1f $slvt]% of the cells, over 25%, in a reference netlist that is not laid out"
} elseif {$slvt > 25.0} {
    puts "synth: FAIL SLVT is [format %.1f $slvt]% of the cells, over the limit of 25%"
    exit 1
} else {
    puts "synth: SLVT share [format %.1f $slvt]% is within 25%"
}
