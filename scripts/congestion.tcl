# Cell density picture

set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set kit_paths [expr {[info exists ::env(FLOW_KIT)] ? $::env(FLOW_KIT) : "$build_dir/kit/kit.tcl"}]
set def_file $::env(PICTURE_DEF)
set png_file $::env(PICTURE_PNG)
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 900}]
source $kit_paths

# Read the layout
read_lef $kit_tech_lef
foreach file [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $file
}
read_def $def_file
puts "congestion: read $def_file"

# Show the macros over the cell density, with its scale, the clock nets and the pins
# Signal wires and the lower layers would cover everything else at this scale.
gui::set_heatmap Placement ShowLegend 1
set options [list -display_option {{Heat Maps/Placement Density} true}]
foreach layer {M1 M2 M3 V1 V2 V3 V4 V5 V6} {
  lappend options -display_option [list Layers/$layer false]
}
foreach kind {Signal Power Ground} {
  lappend options -display_option [list Nets/$kind false]
}
lappend options -display_option {{Misc/Instances/Names} false}
file delete $png_file
save_image -width $width {*}$options $png_file
if {![file exists $png_file]} {
  error "congestion: no image was written"
}
puts "congestion: wrote $png_file"
