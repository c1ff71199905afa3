# ----------------------------------------------------------------------------
# sram_paths.tcl   worst SRAM read and write paths at SS
# ----------------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set layout_file [env_or LAYOUT_DEF  $results_dir/$design_name.final.def]
set spef_file   [env_or LAYOUT_SPEF ""]
foreach file [list $layout_file $spef_file] {
  if {![file readable $file]} {
    puts stderr "sram_paths: cannot read $file"
    exit 1
  }
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout_file
set ::clock_tree_built 1
read_sdc -mode func $repo_dir/constraints/func.sdc
define_scene SS_func -mode func -liberty [concat $slow_libs $macro_libs]
read_spef $spef_file

# Macro pins by direction
set read_pins  [get_pins *.u_macro/rd_out*]
set write_pins {}
foreach pin [get_pins -filter "direction == input" *.u_macro/*] {
  if {![string match */clk [get_full_name $pin]]} {
    lappend write_pins $pin
  }
}
if {[llength $read_pins] != 512 || [llength $write_pins] == 0} {
  puts stderr "sram_paths: found [llength $read_pins] read pins and [llength $write_pins] input pins"
  exit 1
}

puts "SRAM read, from the macro outputs"
report_checks -path_delay max -scenes SS_func -from $read_pins -format full
puts "SRAM write, to the macro inputs"
report_checks -path_delay max -scenes SS_func -to $write_pins -format full
puts "SRAM write data, to the macro data inputs"
report_checks -path_delay max -scenes SS_func -to [get_pins *.u_macro/wd_in*] -format full
