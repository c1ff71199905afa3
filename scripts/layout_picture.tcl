# ----------------------------------------------------------------------------
# layout_picture.tcl   small picture of a layout from its DEF
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set def_file   $::env(LAYOUT_DEF)
set png_file   $::env(LAYOUT_PNG)
set png_width  600
if {[info exists ::env(LAYOUT_WIDTH)]} {
  set png_width $::env(LAYOUT_WIDTH)
}
set macro_lef  fakeram_256x64.lef
if {[info exists ::env(LAYOUT_MACRO_LEF)] && $::env(LAYOUT_MACRO_LEF) ne ""} {
  set macro_lef $::env(LAYOUT_MACRO_LEF)
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_lef
read_def $def_file
file delete -force $png_file

# The display controls work only with the viewer open, so the picture is taken
# in a viewer that closes again at once. Cells are far below a pixel at this
# size and are shown as a density map.
set picture_commands [format {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement GridX 2
  gui::set_heatmap Placement GridY 2
  gui::set_heatmap Placement rebuild
  save_image -width %d %s
} $png_width $png_file]
gui::show $picture_commands false
if {![file exists $png_file]} {
  error "layout_picture: no picture written to $png_file"
}
