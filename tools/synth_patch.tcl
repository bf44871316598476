# Synthesis of the logic that an ECO adds

# Take the settings from make
set out $::env(PATCH_DIR)
set top $::env(PATCH_TOP)
set vts $::env(SYNTH_VTS)
set_thread_count $::env(SYNTH_THREADS)
file mkdir $out
source $::env(KIT_DIR)/kit.tcl
puts "synth: patch $top from $::env(PATCH_SOURCE), Vt flavours $vts, results in $out"

# Read the SS cell Liberty of the same flavours as the block
set libraries {}
foreach vt $vts {
    foreach lib $kit_libs_ss {
        if {[regexp "_${vt}VT_SS_" [file tail $lib]]} { lappend libraries $lib }
    }
}
foreach lib $libraries {
    read_liberty $lib
}
read_lef {*}[concat $kit_tech_lef $kit_cell_lefs]

# Bar the same cells as for the block
set_dont_use {*/DFFHQx4_* */DFFLQx4_* */DFFASRHQNx1_* */DHLx* */DLLx* */SDF* */*x1p*_ASAP7_* */*xp*_ASAP7_*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top $::env(PATCH_SOURCE)
link_design $top

# Time the patch at the engine period, with the arrivals and requirements of the released nets
create_clock -name clk_eng -period 714 [get_ports clk]
source $::env(PATCH_BUDGETS)

synthesize -goal speed -effort high
write_netlist $out/$top.v
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 5 -digits 1 > $out/paths.txt
puts "synth: wrote $out/$top.v"
