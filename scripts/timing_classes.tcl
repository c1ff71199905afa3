# ----------------------------------------------------------------------------
# timing_classes.tcl   hold buffers by endpoint class, worst paths
# ----------------------------------------------------------------------------

set repo_dir   [file dirname [file dirname [file normalize [info script]]]]
set build_dir  $repo_dir/build
set output_dir [expr {[info exists ::env(TIMING_DIR)] ? $::env(TIMING_DIR) : "$build_dir/timing_classes"}]
file mkdir $output_dir

proc fail {message} {
  puts stderr "timing_classes: $message"
  exit 1
}

proc read_table {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  set handle [open $file]
  set rows [lrange [split [string trimright [read $handle] \n] \n] 1 end]
  close $handle
  return [lmap row $rows {split $row \t}]
}

# ----------------------------------------------------------------------------
# Summary of the sessions (tclsh)
# ----------------------------------------------------------------------------

if {[info commands ::sta::find_timing_paths] eq ""} {
  set sessions {func FF shift FF func SS shift SS}
  foreach {mode corner} $sessions {
    foreach row [read_table $output_dir/ends_${mode}_$corner.tsv] {
      set ends($mode,$corner,[lindex $row 0]) [lrange $row 1 end]
    }
  }

  proc lowest {values} {
    set values [lmap value $values {expr {$value eq "" ? [continue] : $value}}]
    expr {$values eq "" ? 1e9 : [tcl::mathfunc::min {*}$values]}
  }

  # Worst bare hold of an endpoint as signed off, and with scan_en free as
  # the layout flow times it, with the path of the worst FF mode.
  proc bare_of {pin} {
    set signed {}
    set free {}
    set path {}
    foreach {mode corner} $::sessions {
      lassign $::ends($mode,$corner,$pin) routed bare loose start launch capture kind
      lappend signed $bare
      lappend free $loose
      if {$corner eq "FF" && $bare ne "" && ($path eq "" || $bare < [lindex $path 0])} {
        set path [list $bare $mode {*}[lrange $::ends($mode,$corner,$pin) 3 end]]
      }
    }
    if {$path eq ""} {
      lassign $::ends(shift,FF,$pin) routed bare loose start launch capture kind
      set path [list 1e9 none $start $launch $capture $kind]
    }
    return [list [lowest $signed] [lowest $free] $path]
  }

  proc class_of {path} {
    lassign $path slack mode start launch capture kind start_leaf start_region end_leaf end_region
    if {$kind eq "sram"} {
      return sram_input
    }
    if {[string match port:* $start]} {
      return port_input
    }
    if {$kind eq "scan"} {
      return [expr {$start_region ne $end_region ? "scan_region" : ($start_leaf ne $end_leaf ? "scan_leaf" : "scan_same_leaf")}]
    }
    if {$launch ne $capture} {
      return shift_crossing
    }
    if {$kind eq "sram_register"} {
      return sram_register
    }
    return other
  }

  # The layout repair keeps 10 ps in hand.
  proc need_of {signed free} {
    if {$signed < 0} {
      return fails
    }
    if {$signed < 10} {
      return margin
    }
    if {$free < 10} {
      return scan_en_free
    }
    return met
  }

  set classes {sram_input sram_register port_input scan_region scan_leaf scan_same_leaf shift_crossing other}
  set detail [open $output_dir/hold_buffers.tsv w]
  puts $detail [join {buffer master area stage class need bare_signed bare_free endpoint start launch capture mode} \t]
  set totals {}
  foreach row [read_table $output_dir/buffers.tsv] {
    lassign $row buffer master cell_area stage pins
    set chosen {}
    foreach pin $pins {
      lassign [bare_of $pin] signed free path
      if {$chosen eq "" || min($signed, $free) < min([lindex $chosen 1], [lindex $chosen 2])} {
        set chosen [list $pin $signed $free $path]
      }
    }
    if {$chosen eq ""} {
      set chosen [list none 1e9 1e9 {1e9 none {} {} {} none}]
    }
    lassign $chosen pin signed free path
    set class [class_of $path]
    set need  [need_of $signed $free]
    foreach key [list "$class $stage $need" "$class all all" "all $stage all" "all all $need" "all all all"] {
      dict set totals $key count [expr {[dict exists $totals $key count] ? [dict get $totals $key count] + 1 : 1}]
      dict set totals $key area  [expr {[dict exists $totals $key area] ? [dict get $totals $key area] + $cell_area : $cell_area}]
    }
    lassign $path slack mode start launch capture
    puts $detail [join [list $buffer $master $cell_area $stage $class $need $signed $free $pin $start $launch $capture $mode] \t]
  }
  close $detail

  set summary [open $output_dir/hold_classes.rpt w]
  puts $summary "Hold buffers of the routed design by endpoint class, stage and need"
  puts $summary ""
  puts $summary "need: fails = bare path under 0 ps as signed off, margin = 0 to 10 ps,"
  puts $summary "scan_en_free = 10 ps or more unless scan_en is left free, met = 10 ps or more either way"
  puts $summary ""
  puts $summary [format "%-16s %-12s %-14s %8s %10s" class stage need buffers "area um2"]
  foreach key [lsort [dict keys $totals]] {
    lassign $key class stage need
    puts $summary [format "%-16s %-12s %-14s %8d %10.3f" $class $stage $need \
      [dict get $totals $key count] [dict get $totals $key area]]
  }
  close $summary
  set handle [open $output_dir/hold_classes.rpt]
  puts -nonewline [read $handle]
  close $handle
  exit 0
}

# ----------------------------------------------------------------------------
# Session: one mode at one corner (openroad)
# ----------------------------------------------------------------------------

set mode   $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
if {$mode ni {func shift} || $corner ni {SS TT FF}} {
  fail "TIMING_MODE must be func or shift, TIMING_CORNER SS, TT or FF"
}
set thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set_thread_count $thread_count

set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set layout_file $build_dir/pnr/dp_bam.final.def
set tree_file   $build_dir/pnr/dp_bam.cts.def
set spef_file   $build_dir/signoff/dp_bam/parasitics/$corner.spef
foreach file [list $layout_file $tree_file $spef_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# One file per group, the oldest where the kit has two. The clock gate's
# CLK to GCLK arc loses its when condition, because the timer otherwise
# drops the arc once scan_en is held at 1 and the gated flops go unclocked.
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE INVBUF SEQ} {
    set lib [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    if {$group eq "SEQ"} {
      set handle [open $lib]
      set text [read $handle]
      close $handle
      set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "\n" text]
      if {$count == 0} {
        fail "no clock gate condition found in $lib"
      }
      set lib $output_dir/[file tail $lib]
      set handle [open $lib.[pid] w]
      puts -nonewline $handle $text
      close $handle
      file rename -force $lib.[pid] $lib
    }
    read_liberty $lib
  }
}
read_liberty $lib_dir/fakeram_256x64.lib

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $layout_file
read_spef $spef_file

set ::clock_tree_built 1
read_sdc $repo_dir/constraints/$mode.sdc
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc ps {value} {
  format %.1f [sta::time_sta_ui $value]
}

proc pin_name {pin} {
  if {[$pin is_top_level_port]} {
    return port:[get_full_name $pin]
  }
  return [get_full_name $pin]
}

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return none
  }
  return [get_name $clock]
}

# Top module instance, with the tunnel index of the generate block
proc unit_of {name} {
  if {[string match port:* $name]} {
    return port
  }
  if {[regexp {^(g_[a-z_]+\[\d+\]\.[^.]+)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^([^.]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

# ----------------------------------------------------------------------------
# Worst paths as signed off
# ----------------------------------------------------------------------------

set macro_cells [get_cells -filter "ref_name == fakeram_256x64" *]
if {[llength $macro_cells] != 8} {
  fail "found [llength $macro_cells] SRAM macros, not 8"
}

proc on_macro {pin} {
  expr {![$pin is_top_level_port] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] getType] eq "BLOCK"}
}

proc path_group {end} {
  set start [get_property $end startpoint]
  set pin   [$end pin]
  set launch  [clock_name [get_property $end startpoint_clock]]
  set capture [clock_name [$end target_clk]]
  if {[on_macro $start]} {
    return sram_read
  }
  if {[on_macro $pin]} {
    return sram_write
  }
  if {[string match u_clock_ctrl.* [get_full_name $pin]] && [get_name [$pin port]] eq "ENA"} {
    return gate_enable
  }
  if {$launch ne $capture && $launch ne "none" && $capture ne "none"} {
    return crossing
  }
  if {[$start is_top_level_port]} {
    return input
  }
  if {[$pin is_top_level_port]} {
    return output
  }
  return "register [unit_of [get_full_name $pin]]"
}

foreach {side word} {max setup min hold} {
  set rows {}
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [$end slack]
    if {$slack > 1e20 || $slack < -1e20} {
      continue
    }
    lappend rows [list [ps $slack] [path_group $end] [pin_name [get_property $end startpoint]] \
      [pin_name [$end pin]] [clock_name [get_property $end startpoint_clock]] [clock_name [$end target_clk]]]
  }
  if {$rows eq ""} {
    fail "no $word check found in mode $mode at $corner"
  }
  set rows [lsort -real -index 0 $rows]
  set table [open $output_dir/${word}_${mode}_$corner.tsv w]
  puts $table [join {slack group start end launch capture} \t]
  foreach row $rows {
    puts $table [join $row \t]
  }
  close $table

  set report [open $output_dir/${word}_${mode}_$corner.rpt w]
  puts $report "Worst $word paths, mode $mode, $corner, extracted, ps"
  puts $report ""
  puts $report "Ten worst endpoints"
  puts $report ""
  puts $report [format "%8s  %-34s %-62s %s" slack group start end]
  foreach row [lrange $rows 0 9] {
    lassign $row slack group start end
    puts $report [format "%8s  %-34s %-62s %s" $slack $group $start $end]
  }
  puts $report ""
  puts $report "Worst endpoint of each group"
  puts $report ""
  set seen {}
  foreach row $rows {
    lassign $row slack group start end
    if {[dict exists $seen $group]} {
      dict incr seen $group
      continue
    }
    dict set seen $group 1
    puts $report [format "%8s  %-34s %-62s %s" $slack $group $start $end]
  }
  puts $report ""
  puts $report [format "%-34s %8s" group endpoints]
  dict for {group total} $seen {
    puts $report [format "%-34s %8d" $group $total]
  }
  close $report
  report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $output_dir/${word}_${mode}_${corner}_worst.rpt

  # Paths launched by an SRAM are the worst of no endpoint, so they are
  # reported on their own.
  report_checks -path_delay $side -from $macro_cells -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $output_dir/${word}_${mode}_${corner}_sram.rpt
  puts [format "timing_classes: %s %s %s worst %s ps at %s" $mode $corner $word \
    [lindex $rows 0 0] [lindex $rows 0 3]]
}

# ----------------------------------------------------------------------------
# Hold buffers and the endpoints they feed
# ----------------------------------------------------------------------------

set handle [open $tree_file]
set tree_text [read $handle]
close $handle
set tree_buffers {}
foreach {match name} [regexp -all -inline {\n\s*- (hold\d+) } $tree_text] {
  dict set tree_buffers $name 1
}
unset tree_text

set buffers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^hold\d+$} $name]} {
    lappend buffers $inst
  }
}
if {$buffers eq ""} {
  fail "no hold buffer found in $layout_file"
}

set macro_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macro_inputs {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  }
}
set sram_registers {}
foreach cell [get_fanin -to $macro_inputs -startpoints_only -only_cells] {
  dict set sram_registers [get_full_name $cell] 1
}

proc kind_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set cell [get_full_name [$pin instance]]
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master getType] eq "BLOCK"} {
    return sram
  }
  set port [get_name [$pin port]]
  if {$port eq "SI"} {
    return scan
  }
  if {$port eq "SE"} {
    return scan_enable
  }
  if {[string match ICG* [$master getName]]} {
    return gate_enable
  }
  if {[dict exists $::sram_registers $cell]} {
    return sram_register
  }
  return data
}
set buffer_table [open $output_dir/buffers.tsv w]
puts $buffer_table [join {buffer master area stage endpoints} \t]
set endpoints {}
foreach inst $buffers {
  set name   [$inst getName]
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set stage  [expr {[dict exists $tree_buffers $name] ? "clock_tree" : "routing"}]
  set output [get_pins $name/Y]
  set reached {}
  foreach pin [get_fanout -from $output -endpoints_only -flat] {
    if {[sta::is_clock $pin]} {
      continue
    }
    lappend reached [pin_name $pin]
    dict set endpoints [pin_name $pin] $pin
  }
  puts $buffer_table [join [list $name [$master getName] [format %.4f $area] $stage $reached] \t]
}
close $buffer_table
puts "timing_classes: [llength $buffers] hold buffers, [dict size $endpoints] endpoints behind them"

# ----------------------------------------------------------------------------
# Hold at each endpoint: routed, without the buffers, and with scan_en free
# ----------------------------------------------------------------------------

proc hold_path {pin} {
  set ends [sta::find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {$ends eq ""} {
    return {}
  }
  set end [lindex $ends 0]
  return [list [ps [$end slack]] [pin_name [get_property $end startpoint]] \
    [clock_name [get_property $end startpoint_clock]] [clock_name [$end target_clk]]]
}

array unset routed
dict for {name pin} $endpoints {
  set routed($name) [lindex [hold_path $pin] 0]
}

# Each buffer keeps its wire but loses its cell delay.
set scene [sta::cmd_scene]
foreach inst $buffers {
  set vertex [lindex [[get_pins [$inst getName]/A] vertices] 0]
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    foreach arc [$edge timing_arcs] {
      sta::set_arc_delay $edge $arc $scene all 0.0
    }
  }
  $edges finish
}
array unset bare
dict for {name pin} $endpoints {
  set bare($name) [hold_path $pin]
}

# Worst bare path of each endpoint kind, in full
set worst_kind {}
dict for {name pin} $endpoints {
  set slack [lindex $bare($name) 0]
  set kind [kind_of $pin]
  if {$slack ne "" && (![dict exists $worst_kind $kind] || $slack < [lindex [dict get $worst_kind $kind] 0])} {
    dict set worst_kind $kind [list $slack $pin]
  }
}
set handle [open $output_dir/bare_${mode}_$corner.rpt w]
puts $handle "Worst hold path of each endpoint kind with the hold buffers at zero delay, scan_en as signed off"
close $handle
dict for {kind worst} $worst_kind {
  report_checks -path_delay min -to [lindex $worst 1] -format full_clock_expanded -digits 1 \
    >> $output_dir/bare_${mode}_$corner.rpt
}

# The layout flow times both modes with scan_en left free.
unset_case_analysis [get_ports scan_en]
array unset free
dict for {name pin} $endpoints {
  set free($name) [lindex [hold_path $pin] 0]
}

# Clock leaf net and regional gate of a register pin, found up the clock
# network through buffers and gates
proc leaf_of {name} {
  if {[string match port:* $name]} {
    return {port port}
  }
  set inst [sta::sta_to_db_inst [[get_pins $name] instance]]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return {none none}
  }
  set leaf [[$clock_pin getNet] getName]
  set net [$clock_pin getNet]
  set region ungated
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    if {[regexp {^u_clock_ctrl\.u_([a-z0-9]+)_gate\.} [$driver getName] -> region]} {
      break
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? [$driver findITerm CLK] : [$driver findITerm A]}]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list $leaf $region]
}

set table [open $output_dir/ends_${mode}_$corner.tsv w]
puts $table [join {endpoint routed bare free start launch capture kind start_leaf start_region end_leaf end_region} \t]
dict for {name pin} $endpoints {
  lassign $bare($name) slack start launch capture
  set kind [kind_of $pin]
  set leaves {{} {} {} {}}
  if {$kind eq "scan" && $start ne ""} {
    set leaves [concat [leaf_of $start] [leaf_of $name]]
  }
  puts $table [join [list $name $routed($name) $slack $free($name) $start $launch $capture $kind {*}$leaves] \t]
}
close $table
