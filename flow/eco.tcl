# ----------------------------------------------------------------------------
# eco.tcl   counted-beat ECO on the routed design of release 1.0
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/scenes.tcl

set start_dir [env_or ECO_START_DIR $repo_dir/build/pnr]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_libraries
read_db $start_dir/$design_name.final.odb
set ::clock_tree_built 1
read_modes
define_scenes
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $trunk_layers

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Worst setup slack at the ingress gate's enable in one scene, ps
proc enable_slack {scene} {
  set paths [find_timing_paths -path_delay max -scenes $scene -to $::gate_enable]
  if {[llength $paths] == 0} {
    error "eco: no timed path to the ingress gate's enable in $scene"
  }
  return [get_property [lindex $paths 0] slack]
}

proc enable_report {stage} {
  return [format "%s: ingress gate enable setup %.1f ps (func), %.1f ps (shift)" $stage \
    [enable_slack slow] [enable_slack shift_slow]]
}

# ----------------------------------------------------------------------------
# Objects of the change
# ----------------------------------------------------------------------------

# The ingress gate is the clock gate cell of the ingress region's wrapper.
set gate [get_cells -filter "ref_name =~ ICG*" *u_ingress_gate*]
if {[llength $gate] != 1} {
  error "eco: found [llength $gate] ingress clock gates, expected 1"
}
set gate_name   [get_full_name $gate]
set gate_inst   [$block findInst $gate_name]
set gate_enable [get_pins -of_objects $gate -filter "name == ENA"]
set enable_net  [[$gate_inst findITerm ENA] getNet]

# The port drives one input buffer, whose output net carries the beat valid
# into the block.
set port_net [$block findNet sw_rx_valid]
set port_loads [$port_net getITerms]
if {[llength $port_loads] != 1} {
  error "eco: sw_rx_valid has [llength $port_loads] loads, expected its input buffer alone"
}
set valid_buffer [[lindex $port_loads 0] getInst]
set valid_net    {}
foreach term [$valid_buffer getITerms] {
  if {[$term isOutputSignal]} {
    set valid_net [$term getNet]
  }
}
if {$valid_net eq ""} {
  error "eco: no output net on the sw_rx_valid buffer [$valid_buffer getName]"
}

puts [format "eco: gate %s, enable net %s, beat valid net %s from %s" \
  $gate_name [$enable_net getName] [$valid_net getName] [$valid_buffer getName]]

# ----------------------------------------------------------------------------
# Timing before the change
# ----------------------------------------------------------------------------

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
puts [enable_report "eco, start"]

set report [open $reports_dir/eco_start.rpt w]
foreach scene {slow fast shift_slow shift_fast} {
  puts $report [format "%-20s %10.1f ps" "setup worst, $scene" [worst_slack -max -scene $scene]]
  puts $report [format "%-20s %10.1f ps" "hold worst, $scene"  [worst_slack -min -scene $scene]]
}
close $report

# ----------------------------------------------------------------------------
# Site of the new gate
# ----------------------------------------------------------------------------

# The OR gate goes in the place of the nearest fill cell that is wide enough,
# so that no cell of release 1.0 moves. Fill is laid again in the rest of
# that gap.
set or_master_name OR2x2_ASAP7_75t_R
set or_master      [$db findMaster $or_master_name]
set gate_box       [$gate_inst getBBox]
set gate_x         [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}]
set gate_y         [expr {([$gate_box yMin] + [$gate_box yMax]) / 2}]

set site_fill {}
set site_distance {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $fill_cells [$master getName]] < 0} continue
  if {[$master getWidth] < [$or_master getWidth]} continue
  set box [$inst getBBox]
  set distance [expr {abs([$box xMin] - $gate_x) + abs(([$box yMin] + [$box yMax]) / 2 - $gate_y)}]
  if {$site_distance eq "" || $distance < $site_distance} {
    set site_fill $inst
    set site_distance $distance
  }
}
if {$site_fill eq ""} {
  error "eco: no fill cell near the ingress gate can take $or_master_name"
}
set site_location [$site_fill getLocation]
set site_orient   [$site_fill getOrient]
puts [format "eco: %s at %.3f %.3f um takes the place of %s (%s), %.2f um from the gate" \
  $or_master_name [um [lindex $site_location 0]] [um [lindex $site_location 1]] \
  [$site_fill getName] [[$site_fill getMaster] getName] [um $site_distance]]

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------

# The global router keeps its view of the routed nets from here, and routes
# the changed nets again when the session is closed.
global_route -start_incremental

odb::dbInst_destroy $site_fill

# Enable of the ingress gate: its former term OR the beat valid of the port.
set or_name  eco_ingress_enable_or
set new_net  eco_ingress_enable
make_instance $or_name $or_master_name
make_net $new_net
# The gate is kept from repair by dont_touch, which is lifted for the
# rewiring of its enable alone.
$gate_inst setDoNotTouch 0
disconnect_pin [$enable_net getName] $gate_name/ENA
connect_pin [$enable_net getName] $or_name/A
connect_pin [$valid_net getName] $or_name/B
connect_pin $new_net $or_name/Y
connect_pin $new_net $gate_name/ENA
$gate_inst setDoNotTouch 1

set or_inst [$block findInst $or_name]
$or_inst setOrient $site_orient
$or_inst setLocation {*}$site_location
$or_inst setPlacementStatus PLACED
global_connect

# Only the new gate and the fill of its gap are placed; the gap is filled
# exactly, so nothing else moves.
filler_placement $fill_cells
check_placement -verbose -report_file_name $reports_dir/eco_legality.rpt

# Wires of the nets whose pins changed are taken off and routed again.
foreach net [list $enable_net $valid_net] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion.rpt

estimate_parasitics -global_routing
puts [enable_report "eco, global route"]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports_dir/eco_drc.rpt -verbose 1
set route_violations [detailed_route_num_drvs]
check_antennas -report_file $reports_dir/eco_antenna.rpt
set antenna_violations [ant::antenna_violation_count]
global_connect

# ----------------------------------------------------------------------------
# Timing of the touched nets
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
puts [enable_report "eco, extracted"]

# Only the new gate is repaired: it takes a faster threshold voltage while
# its enable misses the setup margin. Its footprint stays, so no wire moves.
foreach vt {L SL} {
  if {[enable_slack slow] >= $setup_margin} break
  replace_cell [get_cells $or_name] OR2x2_ASAP7_75t_$vt
  puts "eco: $or_name takes OR2x2_ASAP7_75t_$vt"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db      $results_dir/$design_name.final.odb
write_def     $results_dir/$design_name.final.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $results_dir/$design_name.final.v

set report [open $reports_dir/eco_timing.rpt w]
foreach scene {slow fast shift_slow shift_fast} {
  puts $report [format "%-20s %10.1f ps" "setup worst, $scene" [worst_slack -max -scene $scene]]
  puts $report [format "%-20s %10.1f ps" "hold worst, $scene"  [worst_slack -min -scene $scene]]
}
puts $report [format "%-20s %10d" "router violations" $route_violations]
puts $report [format "%-20s %10d" "antenna violations" $antenna_violations]
close $report

foreach {delay scene} {max slow max shift_slow min fast min shift_fast} {
  report_checks -path_delay $delay -scenes $scene -to $gate_enable -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports_dir/eco_enable_$scene.rpt
}
# The new enable path alone, from the port to the gate. Mode shift holds
# the switch port still and checks no hold from it.
set beat_port [get_ports sw_rx_valid]
foreach {delay scene} {max slow max shift_slow min fast} {
  report_checks -path_delay $delay -scenes $scene -from $beat_port -to $gate_enable -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports_dir/eco_beat_path_$scene.rpt
  set paths [find_timing_paths -path_delay $delay -scenes $scene -from $beat_port -to $gate_enable]
  if {[llength $paths] == 0} {
    error "eco: no timed path from sw_rx_valid to the ingress gate's enable in $scene"
  }
  set beat_slack($scene) [get_property [lindex $paths 0] slack]
}
puts [format "eco, final: sw_rx_valid to the ingress gate enable, setup %.1f ps (func) and %.1f ps (shift), hold %.1f ps (func)" \
  $beat_slack(slow) $beat_slack(shift_slow) $beat_slack(fast)]

puts [enable_report "eco, final"]
puts "eco: $route_violations router violations, $antenna_violations antenna violations"
