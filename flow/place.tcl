# ----------------------------------------------------------------------------
# place.tcl   scan stitching, timing-driven placement and legalization
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] settings.tcl]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db  $results_dir/$design_name.floorplan.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/guides.tcl

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------

global_placement -density $place_density
source $flow_dir/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring

# ----------------------------------------------------------------------------
# Legality and supplies
# ----------------------------------------------------------------------------

check_placement -verbose -report_file_name $reports_dir/place_legality.rpt

set block [ord::get_db_block]
set core  [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "place: macro [$inst getName] is unplaced or outside the core"
  }
  foreach other $macro_boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
        && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      error "place: macro [$inst getName] overlaps another macro"
    }
  }
  lappend macro_boxes $box
}

# Cells added since the floorplan get their supplies here.
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "place: $open_supplies supply pins are unconnected"
}
check_power_grid -net VDD -error_file $reports_dir/place_vdd.rpt
check_power_grid -net VSS -error_file $reports_dir/place_vss.rpt
puts "place: placement legal, macros legal, supplies connected"

write_db      $results_dir/$design_name.place.odb
write_def     $results_dir/$design_name.place.def
write_verilog -remove_cells $tap_master $results_dir/$design_name.place.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

source $flow_dir/place_reports.tcl
