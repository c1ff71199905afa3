# ----------------------------------------------------------------------------
# floorplan.tcl   outline, macros, pins, taps, grid and scan flops
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] settings.tcl]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $netlist_file
link_design $design_name
read_sdc $sdc_file

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Area of the scan netlist
# ----------------------------------------------------------------------------

# Each plain flop counts at the area of its scan twin, which replaces it below.
set inverter_master [$db findMaster $scan_inv_master]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin   [scan_twin [$master getName]]
  set extra  0
  if {$twin ne ""} {
    set master [$db findMaster [lindex $twin 0]]
    if {[lindex $twin 1]} {
      set extra [expr {[$inverter_master getWidth] * [$inverter_master getHeight]}]
    }
  }
  set area [expr {([$master getWidth] * [$master getHeight] + $extra) / double($dbu) / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

foreach library [$db getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# The taps depend on the outline, so the outline is made twice: the second
# time with the tap area of the first.
set tap_area 0.0
foreach pass {first final} {
  set core_area   [expr {($cell_area + $macro_area + $tap_area) / $utilization}]
  set row_count   [expr {round(sqrt($core_area / $aspect_ratio) / $row_height)}]
  set core_height [expr {$row_count * $row_height}]
  set site_count  [expr {round($core_area / $core_height / $site_width)}]
  set core_width  [expr {$site_count * $site_width}]
  if {[info exists frozen_core]} {
    lassign $frozen_core core_width core_height
  }

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      odb::dbInst_destroy $inst
    }
  }

  initialize_floorplan -site $site_name \
    -die_area  [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
  source $platform_dir/openRoad/make_tracks.tcl

  source $flow_dir/$macro_script

  tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_row_halo

  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
  }
}

# ----------------------------------------------------------------------------
# Pins, scan flops and power grid
# ----------------------------------------------------------------------------

source $flow_dir/pins.tcl
source $flow_dir/scan_swap.tcl
source $flow_dir/pdn.tcl

# ----------------------------------------------------------------------------
# Reports and results
# ----------------------------------------------------------------------------

set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set start_utilization [expr {$used_area / ($core_width * $core_height)}]

set report [open $reports_dir/floorplan.rpt w]
puts $report [format "%-14s %10.3f um"  core_width  $core_width]
puts $report [format "%-14s %10.3f um"  core_height $core_height]
puts $report [format "%-14s %10.4f"     aspect      [expr {$core_width / $core_height}]]
puts $report [format "%-14s %10.1f um2" cell_area   $cell_area]
puts $report [format "%-14s %10.1f um2" macro_area  $macro_area]
puts $report [format "%-14s %10.1f um2" tap_area    $tap_area]
puts $report [format "%-14s %10.2f %%"  utilization [expr {100.0 * $start_utilization}]]
close $report
puts [format "floorplan: core %.3f x %.3f um, utilization %.2f %%" \
  $core_width $core_height [expr {100.0 * $start_utilization}]]

write_db      $results_dir/$design_name.floorplan.odb
write_def     $results_dir/$design_name.floorplan.def
write_verilog -remove_cells $tap_master $results_dir/$design_name.floorplan.v
