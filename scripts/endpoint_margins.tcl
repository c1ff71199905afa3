# ----------------------------------------------------------------------------
# endpoint_margins.tcl   setup endpoints near zero slack, per mode at SS
# ----------------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
source $flow_dir/scenes.tcl

set layout_file [env_or LAYOUT_ODB    $results_dir/$design_name.final.odb]
set report_file [env_or MARGIN_REPORT $reports_dir/endpoint_margins.rpt]

if {![file readable $layout_file]} {
  puts stderr "endpoint_margins: cannot read $layout_file"
  exit 1
}
read_libraries
read_db $layout_file

# scan_en is left free in both modes, as in shift.
set ::clock_tree_built 1
read_sdc -mode func  $sdc_file
read_sdc -mode shift [file join [file dirname $sdc_file] shift.sdc]
unset_case_analysis [get_ports scan_en]
define_scenes
source $platform_dir/setRC.tcl

# Cuts get the resistance of the platform's RC settings, which the technology
# LEF leaves out.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

set report [open $report_file w]
puts $report "Setup endpoints near zero slack at SS, extracted wires, scan_en free"
puts $report ""
puts $report [format "%-6s %10s %12s %12s" mode "WNS ps" "within 25 ps" "within 50 ps"]
foreach {mode scene} {func slow shift shift_slow} {
  set counts {}
  foreach bound {25 50} {
    lappend counts [llength [find_timing_paths -path_delay max -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $bound]]
  }
  puts $report [format "%-6s %10.1f %12d %12d" $mode [worst_slack -max -scene $scene] {*}$counts]
}
close $report
set handle [open $report_file]
puts -nonewline [read $handle]
close $handle
