# ----------------------------------------------------------------------------
# power_estimate.tcl   workload power of a recovery selection at TT
# ----------------------------------------------------------------------------

set repo_dir [file dirname [file dirname [file normalize [info script]]]]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts stderr "power_estimate: $message"
  exit 1
}

set platform_dir   [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set signoff_dir    [env_or ESTIMATE_SIGNOFF $repo_dir/build/signoff/dp_bam_eco]
set layout_file    [env_or ESTIMATE_DB $signoff_dir/layout/final.odb]
set selection_file [env_or ESTIMATE_SELECTION $repo_dir/build/power/pnr/reports/power_candidates.txt]
set report_file    [env_or ESTIMATE_REPORT [file rootname $selection_file]_estimate.rpt]
set macro_mw       1.2

set spef_file     $signoff_dir/parasitics/TT.spef
set activity_file $signoff_dir/activity/activity.tcl
set ports_file    $signoff_dir/power/ports.sdc
foreach file [list $layout_file $selection_file $spef_file $activity_file $ports_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# ----------------------------------------------------------------------------
# Design at TT, as the sign-off power check reads it
# ----------------------------------------------------------------------------

set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]] end]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_db $layout_file
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
read_spef $spef_file
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_file
namespace eval ::so {}
source $activity_file

set block [ord::get_db_block]
set db    [ord::get_db]

proc cell_area {master} {
  expr {[$master getWidth] * [$master getHeight] / double([$::block getDbUnitsPerMicron]) ** 2}
}

# Standard-cell power by kind and macro power from its view, mW, and
# standard-cell area without fill and taps, um2
proc totals {} {
  set sums {internal 0.0 switching 0.0 leakage 0.0 macro 0.0 area 0.0}
  foreach inst [sta::network_leaf_instances] {
    set db_inst [sta::sta_to_db_inst $inst]
    set master [$db_inst getMaster]
    set name [$master getName]
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    if {[$master getType] eq "BLOCK"} {
      dict set sums macro [expr {[dict get $sums macro] + $total * 1e3 + $::macro_mw}]
      continue
    }
    if {[regexp {^(FILLER|DECAP|TAP)} $name]} continue
    dict set sums internal  [expr {[dict get $sums internal] + $internal * 1e3}]
    dict set sums switching [expr {[dict get $sums switching] + $switching * 1e3}]
    dict set sums leakage   [expr {[dict get $sums leakage] + $leakage * 1e3}]
    dict set sums area      [expr {[dict get $sums area] + [cell_area $master]}]
  }
  return $sums
}

set before [totals]

# ----------------------------------------------------------------------------
# Selection
# ----------------------------------------------------------------------------

set handle [open $selection_file]
set lines [split [string trim [read $handle]] \n]
close $handle
set counts {remove 0 vt 0 size 0}
foreach line $lines {
  set fields [split $line]
  set kind [lindex $fields 0]
  set name [lindex $fields 1]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  switch -- $kind {
    remove {
      set input_net  [[$inst findITerm A] getNet]
      set output_net [[$inst findITerm Y] getNet]
      set loads {}
      foreach term [$output_net getITerms] {
        if {[$term getInst] ne $inst} {
          lappend loads "[[$term getInst] getName]/[[$term getMTerm] getName]"
        }
      }
      delete_instance $name
      foreach load $loads {
        disconnect_pin [$output_net getName] $load
        connect_pin [$input_net getName] $load
      }
      delete_net [$output_net getName]
    }
    vt - size {
      replace_cell [get_cells $name] [lindex $fields end]
    }
    default {
      fail "unknown line: $line"
    }
  }
  dict incr counts $kind
}
set after [totals]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc power_of {sums} {
  expr {[dict get $sums internal] + [dict get $sums switching] + [dict get $sums leakage] + [dict get $sums macro]}
}

set report [open $report_file w]
puts $report "Workload power at TT before and after the selection, estimate"
puts $report ""
puts $report [format "hold buffers removed %d, threshold voltage changes %d, size changes %d" \
  [dict get $counts remove] [dict get $counts vt] [dict get $counts size]]
puts $report ""
puts $report [format "%-28s %12s %12s %12s" figure before after change]
foreach {label key} {
  "standard-cell internal, mW"  internal
  "standard-cell switching, mW" switching
  "standard-cell leakage, mW"   leakage
  "macros, mW"                  macro
  "standard-cell area, um2"     area
} {
  set old [dict get $before $key]
  set new [dict get $after $key]
  puts $report [format "%-28s %12.4f %12.4f %12.4f" $label $old $new [expr {$new - $old}]]
}
puts $report [format "%-28s %12.4f %12.4f %12.4f" "power, mW" [power_of $before] [power_of $after] \
  [expr {[power_of $after] - [power_of $before]}]]
close $report
set handle [open $report_file]
puts -nonewline [read $handle]
close $handle
