# ----------------------------------------------------------------------------
# place_reports.tcl   timing, constraint and placement reports
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks \
  > $reports_dir/place_check_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports_dir/place_electrical.rpt

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

proc slack_summary {path_delay} {
  set worst {}
  set total 0.0
  foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total]
}

lassign [slack_summary max] setup_worst setup_total
lassign [slack_summary min] hold_worst hold_total
set summary [open $reports_dir/place_timing.rpt w]
puts $summary [format "%-18s %10.1f ps" "setup worst slack" $setup_worst]
puts $summary [format "%-18s %10.1f ps" "setup tns"         $setup_total]
puts $summary [format "%-18s %10.1f ps" "hold worst slack"  $hold_worst]
puts $summary [format "%-18s %10.1f ps" "hold tns"          $hold_total]
close $summary
puts [format "place: setup worst slack %.1f ps, tns %.1f ps, hold worst slack %.1f ps, tns %.1f ps" \
  $setup_worst $setup_total $hold_worst $hold_total]

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $reports_dir/place_hold.rpt

# ----------------------------------------------------------------------------
# Worst setup path per unit
# ----------------------------------------------------------------------------

# A unit is the endpoint's instance path up to its first u_ level, such as
# g_tunnel[0].u_buffer; ports form a unit of their own.
proc unit_of {name} {
  set parts [split $name .]
  set path {}
  foreach part [lrange $parts 0 end-1] {
    lappend path $part
    if {[string match u_* $part]} {
      return [join $path .]
    }
  }
  return top
}

array unset unit_worst
array unset unit_end
array unset unit_failing
array unset unit_tns
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set endpoint [get_property $path_end endpoint]
  set slack    [get_property $path_end slack]
  if {[get_property $endpoint is_port]} {
    set unit ports
  } else {
    set unit [unit_of [get_full_name $endpoint]]
  }
  if {![info exists unit_worst($unit)] || $slack < $unit_worst($unit)} {
    set unit_worst($unit) $slack
    set unit_end($unit)   $endpoint
  }
  if {![info exists unit_failing($unit)]} {
    set unit_failing($unit) 0
    set unit_tns($unit) 0.0
  }
  if {$slack < 0} {
    incr unit_failing($unit)
    set unit_tns($unit) [expr {$unit_tns($unit) + $slack}]
  }
}

set units [open $reports_dir/place_units.rpt w]
puts $units [format "%-16s %10s %10s %8s  %s" unit "wns (ps)" "tns (ps)" failing endpoint]
foreach unit [lsort [array names unit_worst]] {
  puts $units [format "%-16s %10.1f %10.1f %8d  %s" $unit $unit_worst($unit) $unit_tns($unit) \
    $unit_failing($unit) [get_full_name $unit_end($unit)]]
}
close $units

file delete -force $reports_dir/place_units_paths.rpt
foreach unit [lsort [array names unit_worst]] {
  report_checks -path_delay max -to $unit_end($unit) -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $reports_dir/place_units_paths.rpt
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

report_design_area > $reports_dir/place_area.rpt

# scan_en tree: buffers, depth and the largest fanout
set block [ord::get_db_block]
set level_nets [list [[$block findBTerm scan_en] getNet]]
set depth 0
set tree_buffers 0
set tree_sinks 0
set largest_fanout 0
while {$level_nets ne ""} {
  set next_nets {}
  foreach net $level_nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master getType] eq "BLOCK"} {
        incr tree_sinks
        continue
      }
      set output_net {}
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set output_net [$other getNet]
        }
      }
      if {$output_net ne ""} {
        incr tree_buffers
        lappend next_nets $output_net
      }
    }
    set largest_fanout [expr {max($largest_fanout, $loads)}]
  }
  set level_nets $next_nets
  incr depth
}
set report [open $reports_dir/place_scan_enable.rpt w]
puts $report [format "%-16s %6d" sinks $tree_sinks]
puts $report [format "%-16s %6d" buffers $tree_buffers]
puts $report [format "%-16s %6d" levels $depth]
puts $report [format "%-16s %6d" "largest fanout" $largest_fanout]
close $report

# Scan chain wire, from flop to flop in chain order
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set report [open $reports_dir/place_scan_chains.rpt w]
puts $report [format "%-6s %-10s %6s %12s" chain clock flops "length (um)"]
foreach chain [lsort -integer [array names chain_of]] {
  set length 0
  set previous {}
  foreach inst $chain_of($chain) {
    set point [$inst getLocation]
    if {$previous ne ""} {
      set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
    }
    set previous $point
  }
  puts $report [format "%-6d %-10s %6d %12.0f" $chain [lindex $scan_chain_clocks $chain] \
    [llength $chain_of($chain)] [expr {$length / double($dbu)}]]
}
close $report

# A trial global route estimates congestion; its guides are not kept.
global_route -allow_congestion -verbose -congestion_report_file $reports_dir/place_congestion.rpt

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# The timer lists endpoints reached only from unclocked ports as unconstrained
# even where a set_max_delay bounds them, so each listed endpoint is tried
# once more for a constrained path.
set open_items {}
set section {}
set handle [open $reports_dir/place_check_setup.rpt]
foreach line [split [read $handle] \n] {
  if {[regexp {^Warning: There (are|is) \d+ (.*)\.$} $line -> verb what]} {
    set section $what
    if {![string match "unconstrained endpoint*" $section]} {
      lappend open_items $line
    }
  } elseif {[string match "unconstrained endpoint*" $section] && [regexp {^\s+(\S+)$} $line -> pin_name]} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $pin_name]]
    if {$pin eq "" || [find_timing_paths -to $pin -path_delay max] eq ""} {
      lappend open_items "unconstrained endpoint $pin_name"
    }
  }
}
close $handle
if {$open_items ne ""} {
  error "place: [join $open_items {; }]"
}
puts "place: every endpoint constrained"
