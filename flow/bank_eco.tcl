# ----------------------------------------------------------------------------
# bank_eco.tcl   SRAM bank clock gates on the release 1.1 layout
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

# Both modes are read with scan_en free, as the layout flow reads them. The
# SRAM inputs keep the constraints' 8 ps hold uncertainty, since the wires
# are extracted here.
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
set all_scenes {slow fast shift_slow shift_fast}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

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

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc sta_pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Nominal insertion at SS, midway between the early and late rising arrival
proc insertion {iterm} {
  set pin [sta_pin $iterm]
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "bank: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Worst slack of the paths to a pin in one scene, ps
proc slack_to {pin delay scene} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -to $pin]
  if {[llength $paths] == 0} {
    error "bank: no timed path to [get_full_name $pin] in $scene"
  }
  get_property [lindex $paths 0] slack
}

proc electrical_count {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

# ----------------------------------------------------------------------------
# Banks, branches and enables
# ----------------------------------------------------------------------------

# A bank is the macros that share one chip-enable net. Its clock gate is named
# after the bank's wrapper, as the RTL names it.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set name [$inst getName]
  if {![regexp {^(.*)\.u_([a-z]+)_[a-z]+\.u_macro$} $name -> parent bank_word]} {
    error "bank: macro $name lies in no bank wrapper"
  }
  set enable_net [[$inst findITerm ce_in] getNet]
  set clock_term [$inst findITerm clk]
  if {$enable_net eq "NULL" || [$clock_term getNet] eq "NULL"} {
    error "bank: macro $name has no enable or clock net"
  }
  set bank "$parent.u_${bank_word}_gate"
  if {[dict exists $banks $bank] && [dict get $banks $bank enable] ne $enable_net} {
    error "bank: the macros of $bank have different enable nets"
  }
  set macros [expr {[dict exists $banks $bank macros] ? [dict get $banks $bank macros] : {}}]
  dict set banks $bank enable $enable_net
  dict set banks $bank parent $parent
  dict set banks $bank macros [concat $macros [list $inst]]
}
dict for {bank fields} $banks {
  if {[llength [dict get $fields macros]] != 2} {
    error "bank: $bank has [llength [dict get $fields macros]] macros, expected 2"
  }
}

# The branch buffers drive the macro clock pins. Each wrapper parent holds two
# banks and two branch buffers, and each gate takes the place of one buffer,
# the pairing with the shorter wire to the banks' pins.
set parents [lsort -unique [lmap {bank fields} $banks {dict get $fields parent}]]
set gate_site {}
foreach parent $parents {
  set parent_banks [lsort [lmap {bank fields} $banks {
    if {[dict get $fields parent] ne $parent} continue
    set bank
  }]]
  set buffers {}
  foreach bank $parent_banks {
    foreach macro [dict get $banks $bank macros] {
      set driver [driver_of [[$macro findITerm clk] getNet]]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "bank: the clock of [$macro getName] is not driven by a branch buffer"
      }
      lappend buffers [$driver getInst]
    }
  }
  set buffers [lsort -unique $buffers]
  if {[llength $parent_banks] != 2 || [llength $buffers] != 2} {
    error "bank: $parent has [llength $parent_banks] banks and [llength $buffers] branch buffers, expected 2 and 2"
  }
  set best {}
  foreach order [list $buffers [lreverse $buffers]] {
    set length 0
    foreach bank $parent_banks buffer $order {
      set site [pin_center [$buffer findITerm Y]]
      foreach macro [dict get $banks $bank macros] {
        incr length [distance $site [pin_center [$macro findITerm clk]]]
      }
    }
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $order]
    }
  }
  foreach bank $parent_banks buffer [lindex $best 1] {
    dict set banks $bank buffer $buffer
    puts [format "bank: %s takes the place of %s at %.3f %.3f um" $bank [$buffer getName] \
      {*}[lmap value [$buffer getLocation] {um $value}]]
  }
}

# The test enables of a parent's two gates join the scan enable net of the
# scan flop nearest to both, so that only one such net is routed again.
proc scan_enable_near {location} {
  set best {}
  foreach inst [$::block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set term [$inst findITerm SE]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    set gap [distance $location [$inst getLocation]]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap [$term getNet]]
    }
  }
  if {$best eq ""} {
    error "bank: no scan flop with a scan enable"
  }
  return [lindex $best 1]
}

# ----------------------------------------------------------------------------
# Figures before the change
# ----------------------------------------------------------------------------

extract_wires
set macro_insts {}
dict for {bank fields} $banks {
  lappend macro_insts {*}[dict get $fields macros]
}
foreach macro $macro_insts {
  dict set start_insertion [$macro getName] [insertion [$macro findITerm clk]]
}
set start_summary {}
foreach scene $all_scenes {
  dict set start_setup $scene [worst_slack -max -scene $scene]
  dict set start_hold $scene [worst_slack -min -scene $scene]
  lappend start_summary [format "%-8s %-11s setup %9.1f  hold %6.1f ps" start $scene \
    [dict get $start_setup $scene] [dict get $start_hold $scene]]
}
puts [join $start_summary \n]
set start_electrical [electrical_count]

# Hold at the macro inputs, worst of each macro at the fast corner
proc macro_input_hold {macro} {
  set worst {}
  foreach term [$macro getITerms] {
    if {[$term getIoType] ne "INPUT" || [$term getNet] eq "NULL"} continue
    if {[[$term getMTerm] getSigType] ne "SIGNAL" || [[$term getMTerm] getName] eq "clk"} continue
    foreach scene {fast shift_fast} {
      set slack [slack_to [sta_pin $term] min $scene]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
foreach macro $macro_insts {
  dict set start_macro_hold [$macro getName] [macro_input_hold $macro]
}

# The gates' drive is chosen on placement-estimated wires, against release
# 1.1's branches on the same estimate.
estimate_parasitics -placement
foreach macro $macro_insts {
  dict set estimate_insertion [$macro getName] [insertion [$macro findITerm clk]]
}

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------

# The global router keeps its view of the routed nets from here, and routes
# the changed nets again when the session is closed.
global_route -start_incremental

set gate_master_name $clock_gate_cell
set gate_master      [$db findMaster $gate_master_name]

set touched_nets {}
set scan_nets {}
set removed {}
set added {}
dict for {bank fields} $banks {
  set buffer     [dict get $fields buffer]
  set orient     [$buffer getOrient]

  # The gate sits midway between its bank's two clock pins, so that both
  # macros see the same wire.
  set pins     [lmap macro [dict get $fields macros] {pin_center [$macro findITerm clk]}]
  set location [list [expr {([lindex $pins 0 0] + [lindex $pins 1 0]) / 2}] \
                     [expr {([lindex $pins 0 1] + [lindex $pins 1 1]) / 2}]]
  set input_net  [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  lappend removed [$buffer getName]
  dict set touched_nets [$input_net getName] 1

  # The branch buffer and its net go, since a gate now drives each bank.
  set old_loads [lmap term [$output_net getITerms] {
    if {[$term isOutputSignal]} continue
    set term
  }]
  foreach term $old_loads {
    $term disconnect
  }
  $buffer setDoNotTouch 0
  odb::dbInst_destroy $buffer
  if {[llength [$output_net getITerms]] == 0} {
    odb::dbNet_destroy $output_net
  }

  set gate_name "$bank.u_icg"
  set gate [odb::dbInst_create $block $gate_master $gate_name]
  $gate setOrient $orient
  $gate setLocation {*}$location
  $gate setPlacementStatus PLACED
  lappend added $gate_name
  dict set banks $bank gate $gate

  [$gate findITerm CLK] connect $input_net
  [$gate findITerm ENA] connect [dict get $fields enable]
  dict set touched_nets [[dict get $fields enable] getName] 1
  set parent [dict get $fields parent]
  if {![dict exists $scan_nets $parent]} {
    set sites {}
    dict for {other other_fields} $banks {
      if {[dict get $other_fields parent] ne $parent} continue
      lappend sites {*}[lmap macro [dict get $other_fields macros] {pin_center [$macro findITerm clk]}]
    }
    dict set scan_nets $parent [scan_enable_near [list [expr {[tcl::mathop::+ {*}[lmap site $sites {lindex $site 0}]] / [llength $sites]}] \
                                                       [expr {[tcl::mathop::+ {*}[lmap site $sites {lindex $site 1}]] / [llength $sites]}]]]
  }
  set scan_net [dict get $scan_nets $parent]
  [$gate findITerm SE] connect $scan_net
  dict set touched_nets [$scan_net getName] 1

  set clock_net [odb::dbNet_create $block "[dict get $fields parent].[string range [lindex [split $bank .] end] 2 end-5]_clk"]
  $clock_net setSigType CLOCK
  [$gate findITerm GCLK] connect $clock_net
  foreach macro [dict get $fields macros] {
    [$macro findITerm clk] connect $clock_net
  }
  dict set banks $bank clock_net $clock_net
  puts [format "bank: %s (%s), enable %s, test enable %s, clock %s" $gate_name $gate_master_name \
    [[dict get $fields enable] getName] [$scan_net getName] [$clock_net getName]]
}

# Drive of each gate: the ICG of the clock cells' threshold voltage that
# brings the earlier macro of its bank nearest to its insertion in release
# 1.1. The macro pins load a gate far more than a buffer's input, so a gate
# is slower than the branch buffer it replaces, and the last pads of its
# chain may be taken out to make up for it. The later macro takes the longer
# wire, which costs hold margin at its inputs but leaves the window's lower
# end as it was.
proc estimate_offset {bank} {
  set offsets {}
  foreach macro [dict get $::banks $bank macros] {
    lappend offsets [expr {[insertion [$macro findITerm clk]] - [dict get $::estimate_insertion [$macro getName]]}]
  }
  return [tcl::mathfunc::min {*}$offsets]
}

# The pad that drives a net alone, if that net has no other load
proc single_pad {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
    return NULL
  }
  set inst [$driver getInst]
  if {[lsearch -exact $::pad_buffers [[$inst getMaster] getName]] < 0} {
    return NULL
  }
  return $inst
}

regexp {_ASAP7_75t_(R|L|SL)$} $clock_gate_cell -> clock_vt
set gate_drives  {2 3 4 5 4DC 5p33DC 6p67DC 8DC}
set pads_removable 2
set drive_lines {}
set removed_pads {}
dict for {bank fields} $banks {
  set gate  [dict get $fields gate]
  set clock [$gate findITerm CLK]
  set best  {}
  set chain [list [$clock getNet]]
  set bypassed {}
  for {set pads 0} {$pads <= $pads_removable} {incr pads} {
    set line [format "%-36s %4d" [$gate getName] $pads]
    foreach drive $gate_drives {
      set master_name ICGx${drive}_ASAP7_75t_$clock_vt
      $gate swapMaster [$db findMaster $master_name]
      estimate_parasitics -placement
      set offset [estimate_offset $bank]
      append line [format " %+8.1f" $offset]
      if {$best eq "" || abs($offset) < abs([lindex $best 0])} {
        set best [list $offset $master_name $pads]
      }
    }
    lappend drive_lines $line
    if {$pads == $pads_removable} break

    # The gate's clock goes to the input of the last pad, which is left
    # unconnected until the choice is made.
    set pad [single_pad [lindex $chain end]]
    if {$pad eq "NULL"} break
    set pad_input [[$pad findITerm A] getNet]
    $pad setDoNotTouch 0
    [$pad findITerm A] disconnect
    $clock disconnect
    $clock connect $pad_input
    lappend chain $pad_input
    lappend bypassed $pad
  }

  # The chosen number of pads goes, with the nets that only they drove, and
  # the pads tried beyond it are connected again.
  lassign $best offset master_name pads
  dict unset touched_nets [[lindex $chain 0] getName]
  $gate swapMaster [$db findMaster $master_name]
  $clock disconnect
  $clock connect [lindex $chain $pads]
  for {set index [expr {[llength $bypassed] - 1}]} {$index >= $pads} {incr index -1} {
    [[lindex $bypassed $index] findITerm A] connect [lindex $chain [expr {$index + 1}]]
    [lindex $bypassed $index] setDoNotTouch 1
  }
  for {set index 0} {$index < $pads} {incr index} {
    set pad [lindex $bypassed $index]
    lappend removed_pads [$pad getName]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy [lindex $chain $index]
  }
  dict set touched_nets [[lindex $chain $pads] getName] 1
  estimate_parasitics -placement
  set macro_offsets [lmap macro [dict get $fields macros] {
    format "%s %+.1f" [lindex [split [$macro getName] .] end-1] \
      [expr {[insertion [$macro findITerm clk]] - [dict get $estimate_insertion [$macro getName]]}]
  }]
  lappend drive_lines [format "%-36s chosen: %s, %d pads taken out, %s ps" [$gate getName] $master_name $pads \
    [join $macro_offsets {, }]]
}
estimate_parasitics -placement
set drive_header [format "%-36s %4s[string repeat { %8s} [llength $gate_drives]]" gate pads \
  {*}[lmap drive $gate_drives {set drive x$drive}]]
puts "bank: insertion of the earlier macro of each bank less release 1.1's, SS, estimated wires, ps"
puts $drive_header
puts [join $drive_lines \n]
if {[env_or BANK_TRIAL 0]} {
  puts "bank: trial only, nothing written"
  exit 0
}

# Nets that lost their loads with the buffers are gone once both buffers of
# a pair are removed.
foreach name [dict keys $touched_nets] {
  if {[$block findNet $name] eq "NULL"} {
    dict unset touched_nets $name
  }
}

# ----------------------------------------------------------------------------
# Placement and fill
# ----------------------------------------------------------------------------

# Each gate goes into the run of fill cells, wide enough for it, that lies
# nearest the middle of its bank's pins, so that no other cell moves. Fill is
# laid again in the rest of that run.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc fill_runs {} {
  set rows {}
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $::fill_cells [[$inst getMaster] getName]] < 0} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set runs {}
  dict for {y cells} $rows {
    set run {}
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x_min x_max inst
      if {$run ne "" && $x_min == [lindex $run 2]} {
        lset run 2 $x_max
        lset run 3 [concat [lindex $run 3] [list $inst]]
        continue
      }
      if {$run ne ""} {
        lappend runs $run
      }
      set run [list $y $x_min $x_max [list $inst]]
    }
    if {$run ne ""} {
      lappend runs $run
    }
  }
  return $runs
}

set start_location {}
foreach inst [$block getInsts] {
  dict set start_location [$inst getName] [$inst getLocation]
}
set gate_names [dict create]
dict for {bank fields} $banks {
  set gate  [dict get $fields gate]
  dict set gate_names [$gate getName] 1
  lassign [$gate getLocation] target_x target_y
  set width [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]
  set best {}
  foreach run [fill_runs] {
    lassign $run y x_min x_max cells
    if {$x_max - $x_min < $width} continue
    set x [expr {min(max($target_x - $width / 2, $x_min), $x_max - $width)}]
    set x [expr {$x_min + (($x - $x_min) / $site_width) * $site_width}]
    set gap [expr {abs($x + $width / 2 - $target_x) + abs($y + $height / 2 - $target_y)}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $x $y $cells]
    }
  }
  if {$best eq ""} {
    error "bank: no run of fill wide enough for [$gate getName]"
  }
  lassign $best gap x y cells
  set orient [[lindex $cells 0] getOrient]
  foreach fill $cells {
    set box [$fill getBBox]
    if {[$box xMax] > $x && [$box xMin] < $x + $width} {
      odb::dbInst_destroy $fill
    }
  }
  $gate setOrient $orient
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  puts [format "bank: %s placed at %.3f %.3f um, %.2f um from the middle of its pins" [$gate getName] \
    [um $x] [um $y] [um $gap]]
}
filler_placement -prefix BANK_FILL_ $fill_cells
global_connect
check_placement -verbose -report_file_name $reports_dir/bank_legality.rpt

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $gate_names $name] || ![dict exists $start_location $name]} continue
  if {[dict get $start_location $name] ne [$inst getLocation]} {
    lappend moved $name
  }
}
if {$moved ne ""} {
  error "bank: placement moved [llength $moved] cells: [lrange $moved 0 9]"
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

foreach name [dict keys $touched_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports_dir/bank_congestion.rpt

detailed_route -output_drc $reports_dir/bank_drc.rpt -verbose 1
set route_violations [detailed_route_num_drvs]
check_antennas -report_file $reports_dir/bank_antenna.rpt
set antenna_violations [ant::antenna_violation_count]
if {$antenna_violations > 0} {
  repair_antennas
  detailed_route -output_drc $reports_dir/bank_drc.rpt -verbose 1
  set route_violations [detailed_route_num_drvs]
  check_antennas -report_file $reports_dir/bank_antenna.rpt
  set antenna_violations [ant::antenna_violation_count]
}
global_connect

# ----------------------------------------------------------------------------
# Threshold voltage of the gates
# ----------------------------------------------------------------------------

# Each gate then takes the threshold voltage that brings the earlier macro of
# its bank nearest to release 1.1, on extracted wires. The footprint stays,
# so no wire moves.
extract_wires
proc bank_offset {bank} {
  set offsets {}
  foreach macro [dict get $::banks $bank macros] {
    lappend offsets [expr {[insertion [$macro findITerm clk]] - [dict get $::start_insertion [$macro getName]]}]
  }
  return [tcl::mathfunc::min {*}$offsets]
}
dict for {bank fields} $banks {
  set gate [dict get $fields gate]
  set gate_name [$gate getName]
  regexp {^(.+_ASAP7_75t_)(R|L|SL)$} [[$gate getMaster] getName] -> stem vt
  set best [list [expr {abs([bank_offset $bank])}] $vt]
  foreach other {R L SL} {
    if {$other eq $vt} continue
    replace_cell [get_cells $gate_name] $stem$other
    set offset [expr {abs([bank_offset $bank])}]
    if {$offset < [lindex $best 0]} {
      set best [list $offset $other]
    }
  }
  replace_cell [get_cells $gate_name] $stem[lindex $best 1]
  puts [format "bank: %s takes %s%s, earlier macro %+.1f ps from release 1.1" $gate_name $stem \
    [lindex $best 1] [bank_offset $bank]]
}

# Fill beside a gate of another threshold voltage takes its implant again.
set fill_at {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
    set box [$inst getBBox]
    dict set fill_at "[$box xMin] [$box yMin]" $inst
  }
}
foreach name $added {
  set box [[$block findInst $name] getBBox]
  set x [$box xMax]
  set y [$box yMin]
  while {[dict exists $fill_at "$x $y"]} {
    set fill [dict get $fill_at "$x $y"]
    dict unset fill_at "$x $y"
    set x [[$fill getBBox] xMax]
    odb::dbInst_destroy $fill
  }
}
filler_placement -prefix BANK_VT_FILL_ $fill_cells
global_connect
check_placement -verbose -report_file_name $reports_dir/bank_vt_legality.rpt

# ----------------------------------------------------------------------------
# Checks on extracted wires
# ----------------------------------------------------------------------------

extract_wires
set misses {}

# Insertion at every macro clock pin, inside the 280 to 350 ps window with
# the specification's 15 ps guard, and skew within each clock, ps
set guard_low  295.0
set guard_high 335.0
set skew_limit  80.0
set macro_lines {}
foreach macro $macro_insts {
  set name  [$macro getName]
  set value [insertion [$macro findITerm clk]]
  dict set final_insertion $name $value
  set hold  [macro_input_hold $macro]
  lappend macro_lines [format "%-44s %8.1f %8.1f %+7.1f %8.1f %8.1f" $name \
    [dict get $start_insertion $name] $value [expr {$value - [dict get $start_insertion $name]}] \
    [dict get $start_macro_hold $name] $hold]
  if {$value < $guard_low || $value > $guard_high} {
    lappend misses [format "%s insertion %.1f ps, outside %.0f to %.0f" $name $value $guard_low $guard_high]
  }
  if {$hold < min($hold_margin, [dict get $start_macro_hold $name])} {
    lappend misses [format "%s input hold %.1f ps at FF" $name $hold]
  }
}

# Skew of each tunnel region, its flops and macros together
proc region_sinks {net} {
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || ([$master isSequential] && ![string match ICG* [$master getName]])} {
      lappend sinks $term
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend sinks {*}[region_sinks [$other getNet]]
      }
    }
  }
  return $sinks
}
set skew_lines {}
foreach inst [$block getInsts] {
  if {![regexp {^u_clock_ctrl\.u_(tunnel[0-9])_gate\.} [$inst getName] -> region]} continue
  set values [lmap term [region_sinks [[$inst findITerm GCLK] getNet]] {insertion $term}]
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  lappend skew_lines [format "%-10s %6d %8.1f %8.1f %8.1f" $region [llength $values] $low $high [expr {$high - $low}]]
  if {$high - $low > $skew_limit} {
    lappend misses [format "%s skew %.1f ps" $region [expr {$high - $low}]]
  }
}

# Enable setup at each bank gate in both modes
set enable_lines {}
dict for {bank fields} $banks {
  set gate_name [[dict get $fields gate] getName]
  set enable_pin [get_pins $gate_name/ENA]
  set line [format "%-36s" $gate_name]
  foreach scene {slow shift_slow fast shift_fast} delay {max max min min} {
    set slack [slack_to $enable_pin $delay $scene]
    append line [format " %9.1f" $slack]
    set floor [expr {$delay eq "max" ? $setup_margin : $hold_margin}]
    if {$slack < $floor} {
      lappend misses [format "%s enable %s slack %.1f ps in %s" $gate_name \
        [expr {$delay eq "max" ? "setup" : "hold"}] $slack $scene]
    }
  }
  lappend enable_lines $line
}

# The rest of the design keeps release 1.1's slack, within what rerouted
# neighbours move.
set hold_reading 0.1
set final_summary {}
foreach scene $all_scenes {
  set setup [worst_slack -max -scene $scene]
  set hold  [worst_slack -min -scene $scene]
  lappend final_summary [format "%-8s %-11s setup %9.1f  hold %6.1f ps" final $scene $setup $hold]
  if {$setup < $setup_margin} {
    lappend misses [format "setup %.1f ps in %s" $setup $scene]
  }
  if {$hold < min($hold_margin, [dict get $start_hold $scene] - $hold_reading)} {
    lappend misses [format "hold %.1f ps in %s" $hold $scene]
  }
}
puts [join $final_summary \n]
if {[electrical_count] > $start_electrical} {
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

# Cells that the frozen placement and clock tree do not find as they were:
# the removed buffers and pads, the gates, and the macros whose clock pins
# the gates now drive
set except [open $reports_dir/frozen_except.txt w]
foreach name [lsort [concat $removed $removed_pads $added [lmap macro $macro_insts {$macro getName}]]] {
  puts $except [string map {\\ {}} $name]
}
close $except

set report [open $reports_dir/bank_eco.rpt w]
puts $report "Bank clock gates on the release 1.1 layout, extracted wires at SS and FF, ps"
puts $report ""
puts $report [format "%-36s %8d" "bank clock gates added" [llength $added]]
puts $report [format "%-36s %8d" "branch buffers removed" [llength $removed]]
puts $report [format "%-36s %8d" "pads removed" [llength $removed_pads]]
puts $report [format "%-36s %8d" "nets routed again" [dict size $touched_nets]]
puts $report [format "%-36s %8d" "router violations" $route_violations]
puts $report [format "%-36s %8d" "antenna violations" $antenna_violations]
puts $report ""
puts $report "Drive of the gates: insertion of the earlier macro of each bank less release 1.1's, SS, estimated wires"
puts $report ""
puts $report $drive_header
puts $report [join $drive_lines \n]
puts $report ""
puts $report "Macro clock pins: insertion at SS before and after, and worst input hold at FF"
puts $report ""
puts $report [format "%-44s %8s %8s %7s %8s %8s" macro before after change "hold 1.1" "hold"]
puts $report [join $macro_lines \n]
puts $report ""
puts $report "Tunnel regions: insertion of flops and macros at SS"
puts $report ""
puts $report [format "%-10s %6s %8s %8s %8s" region sinks min max skew]
puts $report [join $skew_lines \n]
puts $report ""
puts $report "Bank gate enables: setup in func and shift at SS, hold at FF"
puts $report ""
puts $report [format "%-36s %9s %9s %9s %9s" gate "func SS" "shift SS" "func FF" "shift FF"]
puts $report [join $enable_lines \n]
puts $report ""
puts $report [join $start_summary \n]
puts $report [join $final_summary \n]
puts $report ""
foreach text $misses {
  puts $report "MISS $text"
}
close $report

foreach scene {slow shift_slow} {
  report_checks -path_delay max -scenes $scene -to [lmap name $added {get_pins $name/ENA}] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports_dir/bank_enable_$scene.rpt
}

if {$misses ne ""} {
  error "bank: [join $misses {, }]"
}
puts "bank: $route_violations router violations, $antenna_violations antenna violations"
