# ----------------------------------------------------------------------------
# power_eco.tcl   power and area recovery on the release 1.1 layout
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/scenes.tcl

set start_dir [env_or ECO_START_DIR $repo_dir/build/eco/pnr]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_libraries
read_db $start_dir/$design_name.final.odb
set ::clock_tree_built 1

# Both modes are read with scan_en free, as the layout flow reads them, which
# times the scan and the functional inputs of every flop in both. The SRAM
# inputs keep the constraints' 8 ps hold uncertainty, since the wires are
# extracted here.
set ::scan_enable_free 1
read_sdc -mode func  $sdc_file
read_sdc -mode shift [file join [file dirname $sdc_file] shift.sdc]
unset_case_analysis [get_ports scan_en]
define_scenes
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $trunk_layers

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set setup_scenes {slow shift_slow}
set all_scenes   {slow fast shift_slow shift_fast}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# Cuts get the resistance of the platform's RC settings, which the technology
# LEF leaves out. They are restored before the database is written.
set tech [ord::get_db_tech]
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
foreach {layer ohms} $cut_resistance {
  set tech_layer [$tech findLayer $layer]
  set saved_resistance($layer) [$tech_layer getResistance]
  $tech_layer setResistance $ohms
}
define_process_corner -ext_model_index 0 X

proc extract_wires {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -for_timing
}

# Worst slack of the paths through some pins in one scene, ps
proc worst_through {pins delay scene} {
  set paths [find_timing_paths -path_delay $delay -through $pins -scenes $scene]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# Setup endpoints of one scene within a bound of zero slack
proc endpoints_within {scene bound} {
  llength [find_timing_paths -path_delay max -scenes $scene -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $bound]
}

proc timing_summary {stage} {
  set lines {}
  foreach scene $::all_scenes {
    lappend lines [format "%-24s %-11s setup %9.1f  hold %6.1f ps" $stage $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  foreach scene $::setup_scenes {
    lappend lines [format "%-24s %-11s setup endpoints within 25 ps: %d, within 50 ps: %d" $stage $scene \
      [endpoints_within $scene 25] [endpoints_within $scene 50]]
  }
  lappend lines [format "%-24s slew %d, capacitance %d, fanout violations %d" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  return $lines
}

extract_wires
set start_summary [timing_summary start]
puts [join $start_summary \n]
set start_hold {}
foreach scene $all_scenes {
  dict set start_hold $scene [worst_slack -min -scene $scene]
}

# ----------------------------------------------------------------------------
# Cells left as they are
# ----------------------------------------------------------------------------

# The clock tree is every driver of a clock net, with the regional gates and
# the SRAM clock branches.
set kept {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      dict set kept [[$term getInst] getName] clock
    }
  }
}

# Cells on paths to and from the data ports stay, so that the block's timing
# models move as little as possible.
set clock_ports [get_ports {core_clk dp0_clk dp1_clk hclk}]
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {[lsearch -exact $clock_ports $port] < 0} {
    lappend data_inputs $port
  }
}
foreach cell [get_fanout -from $data_inputs -only_cells] {
  set name [get_full_name $cell]
  if {$name ne "" && ![dict exists $kept $name]} {
    dict set kept $name port
  }
}
foreach cell [get_fanin -to [get_ports -filter "direction == output"] -only_cells] {
  set name [get_full_name $cell]
  if {$name ne "" && ![dict exists $kept $name]} {
    dict set kept $name port
  }
}

proc is_kept {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $::kept [$inst getName]] || [$inst isDoNotTouch] || [$master getType] ne "CORE"} {
    return 1
  }
  # Flops, latches and clock gates keep the scan chains and the tree as they are.
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|TIE|FILLER|DECAP|TAP)} $name]
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# The hold repair names its buffers hold<N>. Each is judged by the worst
# path through it in every scene, less its own delay on that path.
set hold_allowance 2.0
set hold_floor [expr {$hold_margin + $hold_allowance}]

proc delay_on_path {path inst_name} {
  set input_arrival {}
  set output_arrival {}
  foreach point [get_property $path points] {
    set pin_name [get_full_name [get_property $point pin]]
    if {$pin_name eq "$inst_name/A"} {
      set input_arrival [get_property $point arrival]
    } elseif {$pin_name eq "$inst_name/Y"} {
      set output_arrival [get_property $point arrival]
    }
  }
  if {$input_arrival eq "" || $output_arrival eq ""} {
    return 0.0
  }
  return [expr {$output_arrival - $input_arrival}]
}

set hold_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    lappend hold_buffers [$inst getName]
  }
}
set hold_names {}
foreach name $hold_buffers {
  dict set hold_names $name 1
}

proc area_of {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::dbu) ** 2}
}

proc hold_buffer_area {} {
  set area 0.0
  foreach name [dict keys $::hold_names] {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      set area [expr {$area + [area_of [$inst getMaster]]}]
    }
  }
  return $area
}
set start_hold_area [hold_buffer_area]

set hold_candidates {}
foreach name $hold_buffers {
  if {[is_kept [$block findInst $name]]} continue
  set output_pin [get_pins $name/Y]
  set bypass {}
  foreach scene $all_scenes {
    set paths [find_timing_paths -path_delay min -through $output_pin -scenes $scene]
    if {[llength $paths] == 0} continue
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set delay [delay_on_path $path $name]
    dict set hold_slack $name $scene $slack
    dict set hold_delay $name $scene $delay
    lappend bypass [expr {$slack - $delay}]
  }
  if {$bypass eq ""} continue
  lappend hold_candidates [list $name [tcl::mathfunc::min {*}$bypass]]

  # Hold buffers in series with this one share its paths.
  foreach cell [get_fanout -from $output_pin -only_cells] {
    set other [get_full_name $cell]
    if {$other ne $name && [dict exists $hold_names $other]} {
      dict lappend series $name $other
      dict lappend series $other $name
    }
  }
}

# Largest spare first. A buffer goes only if every path through it keeps the
# floor after its own delay and that of the buffers already taken in series.
set removed_buffers {}
set taken_delay {}
foreach candidate [lsort -real -decreasing -index 1 [lsort -index 0 $hold_candidates]] {
  lassign $candidate name spare
  if {$spare < $hold_floor} break
  set fits 1
  foreach scene [dict keys [dict get $hold_slack $name]] {
    set taken [expr {[dict exists $taken_delay $name $scene] ? [dict get $taken_delay $name $scene] : 0.0}]
    set left [expr {[dict get $hold_slack $name $scene] - [dict get $hold_delay $name $scene] - $taken}]
    if {$left < $hold_floor} {
      set fits 0
      break
    }
  }
  if {!$fits} continue
  lappend removed_buffers $name
  if {[dict exists $series $name]} {
    foreach other [lsort -unique [dict get $series $name]] {
      foreach scene [dict keys [dict get $hold_delay $name]] {
        set taken [expr {[dict exists $taken_delay $other $scene] ? [dict get $taken_delay $other $scene] : 0.0}]
        dict set taken_delay $other $scene [expr {$taken + [dict get $hold_delay $name $scene]}]
      }
    }
  }
}
puts [format "power: %d hold buffers, %d judged, %d to be removed" \
  [llength $hold_buffers] [llength $hold_candidates] [llength $removed_buffers]]

# ----------------------------------------------------------------------------
# Removal of hold buffers
# ----------------------------------------------------------------------------

# The global router keeps its view of the routed nets from here, and routes
# the changed nets again when the session is closed.
global_route -start_incremental

# Fill beside a changed cell took the implant of the cell before it, so the
# run of fill to the right of each changed site is laid again.
set fill_at {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
    set box [$inst getBBox]
    dict set fill_at "[$box xMin] [$box yMin]" $inst
  }
}

proc clear_fill_from {x y} {
  while {[dict exists $::fill_at "$x $y"]} {
    set fill [dict get $::fill_at "$x $y"]
    dict unset ::fill_at "$x $y"
    set x [[$fill getBBox] xMax]
    odb::dbInst_destroy $fill
  }
}

set touched_nets {}
set start_location {}
foreach inst [$block getInsts] {
  dict set start_location [$inst getName] [$inst getLocation]
}

# Hold buffers: the loads of each go back to its input net.
foreach name $removed_buffers {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set site_end [$box xMax]
  set site_row [$box yMin]
  set input_net  [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {[llength [$output_net getBTerms]] > 0 || [llength [$input_net getBTerms]] > 0} {
    error "power: $name drives or is driven by a port"
  }
  set loads {}
  foreach term [$output_net getITerms] {
    if {[$term getInst] ne $inst} {
      lappend loads "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
  }
  dict set removed_master $name [[$inst getMaster] getName]
  delete_instance $name
  foreach load $loads {
    disconnect_pin [$output_net getName] $load
    connect_pin [$input_net getName] $load
  }
  delete_net [$output_net getName]
  dict set touched_nets [$input_net getName] 1
  clear_fill_from $site_end $site_row
}

# The merged nets have no extracted wires until the route, which reads their
# hold slack low and their setup slack high. The changes below are judged on
# that.

# ----------------------------------------------------------------------------
# Threshold voltage and size
# ----------------------------------------------------------------------------

# A change is kept while no path through the cell or its drivers comes
# within the setup floor or the hold floor, unless it was already nearer,
# and while the electrical limits stay as they were.
set setup_floor 50.0

proc cell_pins {inst_name direction} {
  get_pins -quiet -of_objects [get_cells $inst_name] -filter "direction == $direction"
}

proc driver_pins {inst_name} {
  set pins {}
  foreach pin [cell_pins $inst_name input] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend pins $driver
    }
  }
  return $pins
}

proc slacks_of {inst_name} {
  set outputs [cell_pins $inst_name output]
  set drivers [driver_pins $inst_name]
  set result {}
  foreach scene $::setup_scenes {
    dict set result setup_$scene [worst_through $outputs max $scene]
    if {$drivers ne ""} {
      dict set result driver_$scene [worst_through $drivers max $scene]
    }
  }
  foreach scene $::all_scenes {
    dict set result hold_$scene [worst_through $outputs min $scene]
    if {$drivers ne ""} {
      dict set result hold_driver_$scene [worst_through $drivers min $scene]
    }
  }
  return $result
}

proc electrical_count {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

proc change_holds {before after} {
  dict for {key value} $after {
    set old [dict get $before $key]
    if {[string match hold_* $key]} {
      set bar [expr {min($::hold_floor, $old)}]
    } else {
      set bar [expr {min($::setup_floor, $old)}]
    }
    if {$value < $bar} {
      return 0
    }
  }
  return 1
}

proc output_slew {inst_name} {
  tcl::mathfunc::max 0.0 {*}[lmap pin [cell_pins $inst_name output] {get_property $pin slew_max}]
}

# Tries a master on a cell and keeps it if the timing holds. A smaller drive
# must also leave the slew at its loads as it was, within slew_allowance, so
# that their delay and internal power stay.
set slew_allowance 5.0

proc try_master {inst_name master_name} {
  set inst [$::block findInst $inst_name]
  set old_master [[$inst getMaster] getName]
  set before [slacks_of $inst_name]
  set electrical [electrical_count]
  set slew [output_slew $inst_name]
  replace_cell [get_cells $inst_name] $master_name
  if {[change_holds $before [slacks_of $inst_name]] && [electrical_count] <= $electrical
      && [output_slew $inst_name] <= $slew + $::slew_allowance} {
    return 1
  }
  replace_cell [get_cells $inst_name] $old_master
  return 0
}

proc master_exists {name} {
  expr {[$::db findMaster $name] ne "NULL" && [llength [get_lib_cells -quiet */$name]] > 0}
}

proc allowed {name} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# Threshold voltage by cell name, RVT first, then LVT for an SLVT cell
set vt_changed {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [$inst getName]
  if {[lsearch -exact $removed_buffers $name] >= 0 || [is_kept $inst]} continue
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(.+_ASAP7_75t_)(L|SL)$} $master_name -> stem vt]} continue
  set targets [expr {$vt eq "SL" ? {R L} : {R}}]
  foreach target $targets {
    set target_name $stem$target
    if {![master_exists $target_name] || ![allowed $target_name]} continue
    if {[try_master $name $target_name]} {
      dict set vt_changed $name [list $master_name $target_name]
      break
    }
  }
}
puts [format "power: %d cells to a higher threshold voltage" [dict size $vt_changed]]

# Size: the next smaller drive of the same function and threshold voltage,
# one step at a time
proc drive_of {master_name} {
  if {![regexp {^(.+?)x(\d+)(p\d+)?(f?)_ASAP7_75t_(R|L|SL)$} $master_name -> family whole part suffix vt]} {
    return {}
  }
  set drive [expr {$whole + ($part eq "" ? 0 : "0.[string range $part 1 end]")}]
  return [list $family $drive $vt]
}

set sizes {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    set drive [drive_of $name]
    if {$drive eq "" || ![allowed $name] || ![master_exists $name]} continue
    lassign $drive family value vt
    dict lappend sizes "$family $vt" [list $value $name [$master getWidth]]
  }
}

proc smaller_master {master_name} {
  set drive [drive_of $master_name]
  if {$drive eq ""} {
    return {}
  }
  lassign $drive family value vt
  if {![dict exists $::sizes "$family $vt"]} {
    return {}
  }
  set width [[$::db findMaster $master_name] getWidth]
  set best {}
  foreach entry [dict get $::sizes "$family $vt"] {
    lassign $entry other_value other_name other_width
    if {$other_value < $value && $other_width <= $width && ($best eq "" || $other_value > [lindex $best 0])} {
      set best $entry
    }
  }
  return [lindex $best 1]
}

set size_changed {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [$inst getName]
  if {[lsearch -exact $removed_buffers $name] >= 0 || [is_kept $inst]} continue
  set first [[$inst getMaster] getName]
  while {[set smaller [smaller_master [[$inst getMaster] getName]]] ne ""} {
    if {![try_master $name $smaller]} break
  }
  set last [[$inst getMaster] getName]
  if {$last ne $first} {
    dict set size_changed $name [list $first $last]
  }
}
puts [format "power: %d cells to a smaller drive" [dict size $size_changed]]

set candidates_file [open $reports_dir/power_candidates.txt w]
foreach name $removed_buffers {
  puts $candidates_file "remove $name [dict get $removed_master $name]"
}
dict for {name change} $vt_changed {
  puts $candidates_file "vt $name [join $change { }]"
}
dict for {name change} $size_changed {
  puts $candidates_file "size $name [join $change { }]"
}
close $candidates_file

if {[env_or POWER_SELECT_ONLY 0]} {
  puts "power: selection only, nothing written"
  exit 0
}

# ----------------------------------------------------------------------------
# Fill beside changed cells
# ----------------------------------------------------------------------------

# A threshold voltage swap keeps the cell's pins, so it needs no new wires.
# The router would still connect every swapped cell again, so the swaps are
# taken back for the route and made again after it.
proc with_vt {master_name vt} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name "_ASAP7_75t_$vt" master_name
  return $master_name
}

set final_master {}
dict for {name change} $vt_changed {
  set inst [$block findInst $name]
  set master_name [[$inst getMaster] getName]
  regexp {_75t_(R|L|SL)$} [lindex $change 0] -> start_vt
  dict set final_master $name $master_name
  replace_cell [get_cells $name] [with_vt $master_name $start_vt]
}

# Cells of a smaller drive keep their origin. The sites freed to the right
# are filled again, and the nets of the moved pins are routed again.
dict for {name change} $size_changed {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set start_width [[$db findMaster [lindex $change 0]] getWidth]
  clear_fill_from [expr {[$box xMin] + $start_width}] [$box yMin]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched_nets [$net getName] 1
    }
  }
}

# ----------------------------------------------------------------------------
# Legalization and fill
# ----------------------------------------------------------------------------

# Only changed cells may move: every other placed cell is locked around the
# legalizer and placed again after it.
set changed_names [lsort -unique [concat [dict keys $vt_changed] [dict keys $size_changed]]]
set changed {}
foreach name [dict keys $size_changed] {
  dict set changed $name 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

filler_placement -prefix POWER_FILL_ $fill_cells
global_connect
check_placement -verbose -report_file_name $reports_dir/power_legality.rpt

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_location $name] && [dict get $start_location $name] ne [$inst getLocation]} {
    lappend moved $name
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched_nets [$net getName] 1
      }
    }
  }
}
puts [format "power: %d cells moved by legalization" [llength $moved]]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# A net that a later removal merged into its driver's net is gone by now.
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset touched_nets $name
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports_dir/power_congestion.rpt

detailed_route -output_drc $reports_dir/power_drc.rpt -verbose 1
set route_violations [detailed_route_num_drvs]
check_antennas -report_file $reports_dir/power_antenna.rpt
set antenna_violations [ant::antenna_violation_count]

# ----------------------------------------------------------------------------
# Threshold voltage swaps
# ----------------------------------------------------------------------------

# Fill to the right of each swapped cell took its former implant and is laid
# again. The gaps keep their width, so the same fill cells come back.
set fill_at {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
    set box [$inst getBBox]
    dict set fill_at "[$box xMin] [$box yMin]" $inst
  }
}
dict for {name master_name} $final_master {
  replace_cell [get_cells $name] $master_name
  set box [[$block findInst $name] getBBox]
  clear_fill_from [$box xMax] [$box yMin]
}
filler_placement -prefix POWER_VT_FILL_ $fill_cells
global_connect
check_placement -verbose -report_file_name $reports_dir/power_vt_legality.rpt

# ----------------------------------------------------------------------------
# Floors on extracted wires
# ----------------------------------------------------------------------------

extract_wires
set final_summary [timing_summary final]
puts [join $final_summary \n]

set misses {}
foreach scene $setup_scenes {
  set slack [worst_slack -max -scene $scene]
  if {$slack < $setup_margin} {
    lappend misses [format "setup %.1f ps in %s" $slack $scene]
  }
}
# A path that the stage did not change can still read a little lower once
# the nets beside it are routed again (0.01 ps on the worst hold path, a port
# path, in the first run), which the floor allows for where release 1.1 was
# already under the margin.
set hold_reading 0.1
foreach scene $all_scenes {
  set slack [worst_slack -min -scene $scene]
  if {$slack < min($hold_margin, [dict get $start_hold $scene] - $hold_reading)} {
    lappend misses [format "hold %.1f ps in %s" $slack $scene]
  }
}
if {[electrical_count] > 0} {
  lappend misses "[electrical_count] slew, capacitance or fanout violations"
}
if {$route_violations > 0 || $antenna_violations > 0} {
  lappend misses "$route_violations router and $antenna_violations antenna violations"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

foreach {layer ohms} $cut_resistance {
  [$tech findLayer $layer] setResistance $saved_resistance($layer)
}
write_db      $results_dir/$design_name.final.odb
write_def     $results_dir/$design_name.final.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $results_dir/$design_name.final.v

# Cells that the frozen placement does not find as they were. A cell of
# another master in its place is no change of placement.
set except [open $reports_dir/frozen_except.txt w]
foreach name [lsort -unique [concat $removed_buffers $moved]] {
  puts $except $name
}
close $except

set report [open $reports_dir/power_eco.rpt w]
puts $report "Power recovery on the release 1.1 layout, extracted wires, ps"
puts $report ""
puts $report [format "%-36s %8d" "hold buffers" [llength $hold_buffers]]
puts $report [format "%-36s %8d" "hold buffers removed" [llength $removed_buffers]]
puts $report [format "%-36s %8.2f um2 before, %.2f um2 after" "hold buffer area" $start_hold_area [hold_buffer_area]]
puts $report [format "%-36s %8d" "cells to a higher threshold voltage" [dict size $vt_changed]]
puts $report [format "%-36s %8d" "cells to a smaller drive" [dict size $size_changed]]
puts $report [format "%-36s %8d" "cells moved by legalization" [llength $moved]]
puts $report [format "%-36s %8d" "nets routed again" [dict size $touched_nets]]
puts $report [format "%-36s %8d" "router violations" $route_violations]
puts $report [format "%-36s %8d" "antenna violations" $antenna_violations]
set kinds {}
dict for {name change} $vt_changed {
  lassign $change from to
  regexp {_75t_(R|L|SL)$} $from -> from_vt
  regexp {_75t_(R|L|SL)$} $to -> to_vt
  dict incr kinds "threshold voltage $from_vt to $to_vt"
}
dict for {name change} $size_changed {
  lassign $change from to
  dict incr kinds "drive [regsub {_ASAP7_75t_} $from { }] to [regsub {_ASAP7_75t_.*} $to {}]"
}
puts $report ""
foreach kind [lsort [dict keys $kinds]] {
  puts $report [format "%-36s %8d" $kind [dict get $kinds $kind]]
}
puts $report ""
puts $report [join $start_summary \n]
puts $report [join $final_summary \n]
puts $report ""
foreach text $misses {
  puts $report "MISS $text"
}
close $report

foreach {delay scene} {max slow max shift_slow min fast min shift_fast} {
  report_checks -path_delay $delay -scenes $scene -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports_dir/power_${delay}_$scene.rpt
}

if {$misses ne ""} {
  error "power: [join $misses {, }]"
}
puts "power: $route_violations router violations, $antenna_violations antenna violations"
