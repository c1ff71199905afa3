# ----------------------------------------------------------------------------
# clock_report.tcl   insertion, skew and gating by region and clock
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set repo_dir    [file dirname [file dirname [file normalize [info script]]]]
set layout_file $::env(LAYOUT_DEF)
set report_file $::env(CLOCK_REPORT)

# ----------------------------------------------------------------------------
# Targets, ps
# ----------------------------------------------------------------------------

set insertion_low  280.0
set insertion_high 350.0
set gate_high      150.0
set skew_high       80.0
set gated_low       85.0

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

proc fail {message} {
  puts stderr "clock_report: $message"
  exit 1
}

if {![file readable $layout_file]} {
  fail "cannot read $layout_file"
}

set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE INVBUF SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/fakeram_256x64.lib

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
if {[catch {read_def $layout_file} message]} {
  fail "cannot read $layout_file: $message"
}

set ::clock_tree_built 1
read_sdc $repo_dir/constraints/func.sdc

# Cuts get the resistance of the platform's RC settings, which the technology
# LEF leaves out.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
set spef_file [file rootname $report_file].spef
if {[catch {
  define_process_corner -ext_model_index 0 slow
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  read_spef $spef_file
} message]} {
  fail "cannot extract $layout_file: $message"
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Nominal insertion, midway between the derated early and late arrival of
# the rising edge.
proc insertion {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} {
    return {}
  }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return {}
  }
  return [expr {($early + $late) / 2.0}]
}

# Walks the clock network down from a net, through buffers, inverters and
# clock gates, and files every sink under its clock, region and kind.
proc walk {net clock region} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      lappend ::sinks($clock,$region,sram) $iterm
      continue
    }
    if {[string match ICG* [$master getName]]} {
      if {![regexp {^u_clock_ctrl\.u_([a-z0-9]+)_gate\.} [$inst getName] -> gate_region]} {
        fail "clock gate [$inst getName] belongs to no region"
      }
      set ::gate_pin($gate_region) $iterm
      walk [[$inst findITerm GCLK] getNet] $clock $gate_region
      continue
    }
    if {[$master isSequential]} {
      lappend ::sinks($clock,$region,flop) $iterm
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} {
        walk [$other getNet] $clock $region
      }
    }
  }
}

array unset sinks
array unset gate_pin
set clocks {core_clk dp0_clk dp1_clk hclk}
foreach clock $clocks {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no clock port $clock"
  }
  walk [$port getNet] $clock ungated
}
if {[array size gate_pin] == 0} {
  fail "no regional clock gate found"
}

# Flops that drive SRAM inputs are listed apart, as they are clocked late on
# purpose.
set sram_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        lappend sram_inputs [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
}
set late_cells {}
if {$sram_inputs ne ""} {
  foreach cell [get_fanin -to $sram_inputs -startpoints_only -only_cells] {
    lappend late_cells [string map {\\ {}} [get_full_name $cell]]
  }
}
foreach key [array names sinks *,flop] {
  lassign [split $key ,] clock region
  set kept {}
  foreach iterm $sinks($key) {
    if {[string map {\\ {}} [[$iterm getInst] getName]] in $late_cells} {
      lappend sinks($clock,$region,sram_input) $iterm
    } else {
      lappend kept $iterm
    }
  }
  set sinks($key) $kept
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set misses {}
proc miss {text} {
  lappend ::misses $text
}

proc spread {iterms} {
  set values {}
  foreach iterm $iterms {
    set value [insertion $iterm]
    if {$value eq ""} {
      miss "no clock arrival at [[$iterm getInst] getName]"
      continue
    }
    lappend values $value
  }
  if {$values eq ""} {
    return {}
  }
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [lindex $values 0] $mean [lindex $values end]]
}

set report [open $report_file w]
puts $report "Clock insertion at SS on extracted wires, ps"
puts $report ""
puts $report [format "%-10s %-10s %-10s %6s %8s %8s %8s" clock region kind sinks min mean max]

foreach clock $clocks {
  set regions [lsort -unique [lmap key [array names sinks $clock,*] {lindex [split $key ,] 1}]]
  set clock_low  {}
  set clock_high {}
  foreach region $regions {
    foreach kind {flop sram_input sram} {
      if {![info exists sinks($clock,$region,$kind)]} {
        continue
      }
      set figures [spread $sinks($clock,$region,$kind)]
      if {$figures eq ""} {
        continue
      }
      lassign $figures count low mean high
      puts $report [format "%-10s %-10s %-10s %6d %8.1f %8.1f %8.1f" $clock $region $kind $count $low $mean $high]
      if {$clock_low eq "" || $low < $clock_low} {
        set clock_low $low
      }
      if {$clock_high eq "" || $high > $clock_high} {
        set clock_high $high
      }
      if {$clock eq "core_clk" && ($low < $insertion_low || $high > $insertion_high)} {
        miss [format "core_clk %s %s insertion %.1f to %.1f ps, outside %.0f to %.0f" \
          $region $kind $low $high $insertion_low $insertion_high]
      }
    }
  }
  set skew_of($clock) [expr {$clock_high - $clock_low}]
}

puts $report ""
puts $report [format "%-10s %8s" gate insertion]
foreach region [lsort [array names gate_pin]] {
  set value [insertion $gate_pin($region)]
  if {$value eq ""} {
    miss "no clock arrival at the $region gate"
    continue
  }
  puts $report [format "%-10s %8.1f" $region $value]
  if {$value > $gate_high} {
    miss [format "%s gate insertion %.1f ps, over %.0f" $region $value $gate_high]
  }
}

puts $report ""
puts $report [format "%-10s %8s" clock skew]
foreach clock $clocks {
  puts $report [format "%-10s %8.1f" $clock $skew_of($clock)]
  if {$skew_of($clock) > $skew_high} {
    miss [format "%s skew %.1f ps, over %.0f" $clock $skew_of($clock) $skew_high]
  }
}

set gated 0
set total 0
foreach key [concat [array names sinks core_clk,*,flop] [array names sinks core_clk,*,sram_input]] {
  set count [llength $sinks($key)]
  incr total $count
  if {[lindex [split $key ,] 1] ne "ungated"} {
    incr gated $count
  }
}
set share [expr {$total ? 100.0 * $gated / $total : 0.0}]
puts $report ""
puts $report [format "core_clk flops behind a regional gate: %d of %d, %.2f %%" $gated $total $share]
if {$share < $gated_low} {
  miss [format "gated share %.2f %%, under %.0f" $share $gated_low]
}

puts $report ""
if {$misses eq ""} {
  puts $report "All clock targets met."
} else {
  foreach text $misses {
    puts $report "MISS $text"
  }
}
close $report

set handle [open $report_file]
puts -nonewline [read $handle]
close $handle
if {$misses ne ""} {
  exit 1
}
