# ----------------------------------------------------------------------------
# route.tcl   global and detailed routing, fill and final results
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/scenes.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_libraries
read_db $results_dir/$design_name.cts.odb
set ::clock_tree_built 1
read_modes
define_scenes
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

set_dont_use $dont_use_cells
set block [ord::get_db_block]

proc timing_line {stage} {
  return [format "%s: setup worst %.1f ps, tns %.1f ps, hold worst %.1f ps" $stage \
    [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] [hold_worst]]
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Nets of the trunk reach no register, so the clock layer range puts them on
# M6 and M7, as the plan of the trunk has it.
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# An overflow stops the run here.
global_route -congestion_report_file $reports_dir/route_congestion.rpt -verbose

estimate_parasitics -global_routing
puts [timing_line "route, global"]

# A far miss is a matter for placement, not for repair on the global routes.
set setup_worst [worst_slack -max -scene slow]
set hold_worst  [hold_worst]
if {$setup_worst < -$route_setup_limit || $hold_worst < -$route_hold_limit} {
  write_db $results_dir/$design_name.groute.odb
  report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports_dir/groute_setup.rpt
  error [format "route: timing is far off after global routing (setup %.1f ps, hold %.1f ps)" \
    $setup_worst $hold_worst]
}

if {$setup_worst < $setup_margin || $hold_worst < $hold_margin} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports_dir/route_congestion_repair.rpt
  estimate_parasitics -global_routing
  puts [timing_line "route, global after repair"]
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fillers and decaps go in before the detailed route, because decaps added
# after it can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $reports_dir/route_legality.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports_dir/route_drc.rpt -verbose 1
set route_violations [detailed_route_num_drvs]

check_antennas -report_file $reports_dir/route_antenna.rpt
set antenna_violations [ant::antenna_violation_count]
if {$antenna_violations} {
  repair_antennas -jumper_only
  detailed_route -output_drc $reports_dir/route_drc.rpt -verbose 1
  set route_violations [detailed_route_num_drvs]
  check_antennas -report_file $reports_dir/route_antenna.rpt
  set antenna_violations [ant::antenna_violation_count]
}

write_db  $results_dir/$design_name.route.odb
write_def $results_dir/$design_name.route.def

# ----------------------------------------------------------------------------
# Final results
# ----------------------------------------------------------------------------

global_connect
write_db      $results_dir/$design_name.final.odb
write_def     $results_dir/$design_name.final.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $results_dir/$design_name.final.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

set report [open $reports_dir/route_timing.rpt w]
foreach scene {slow fast shift_slow shift_fast} {
  puts $report [format "%-20s %10.1f ps" "setup worst, $scene" [worst_slack -max -scene $scene]]
  puts $report [format "%-20s %10.1f ps" "setup tns, $scene"   [total_negative_slack -max -scene $scene]]
  puts $report [format "%-20s %10.1f ps" "hold worst, $scene"  [worst_slack -min -scene $scene]]
  puts $report [format "%-20s %10.1f ps" "hold tns, $scene"    [total_negative_slack -min -scene $scene]]
}
puts $report [format "%-20s %10d" "router violations" $route_violations]
puts $report [format "%-20s %10d" "antenna violations" $antenna_violations]
close $report

report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports_dir/route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $reports_dir/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/route_electrical.rpt
report_design_area > $reports_dir/route_area.rpt

puts [timing_line "route, extracted"]
puts "route: $route_violations router violations, $antenna_violations antenna violations"
