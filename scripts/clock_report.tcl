# ----------------------------------------------------------------------------
# clock_report.tcl   insertion, skew, gating and gate enables by corner
# ----------------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set corner      [env_or CLOCK_CORNER SS]
set layout_file [env_or LAYOUT_DEF   $results_dir/$design_name.final.def]
set report_file [env_or CLOCK_REPORT $reports_dir/clock.rpt]
set spef_input  [env_or CLOCK_SPEF   ""]

# ----------------------------------------------------------------------------
# Targets, ps and %
# ----------------------------------------------------------------------------

set insertion_low  280.0
set insertion_high 350.0
set gate_high      150.0
set skew_high       80.0
set gated_low       85.0
set enable_low       0.0

# Only the slow corner is judged. The others give figures alone.
set judged [expr {$corner eq "SS"}]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

proc fail {message} {
  puts stderr "clock_report: $message"
  exit 1
}

if {$corner ni {SS TT FF}} {
  fail "unknown corner $corner, expected SS, TT or FF"
}
if {![file readable $layout_file]} {
  fail "cannot read $layout_file"
}
file mkdir [file dirname $report_file]

set corner_libs [lmap lib $slow_libs {string map [list _SS_ _${corner}_] $lib}]
foreach lib [concat $corner_libs $macro_libs] {
  if {![file readable $lib]} {
    fail "no $corner library $lib"
  }
  read_liberty $lib
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[catch {read_def $layout_file} message]} {
  fail "cannot read $layout_file: $message"
}

set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc -mode $mode $constraints_dir/$mode.sdc
}

# Scenes carry the corner in their name. Named like their modes, they gave
# the functional scene the figures of the shift scene.
foreach mode {func shift} {
  define_scene ${corner}_$mode -mode $mode -liberty [concat $corner_libs $macro_libs]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Cuts get the resistance of the platform's RC settings, which the technology
# LEF leaves out.
set tech [ord::get_db_tech]
foreach {layer ohms} {
  V1 17.2  V2 17.2  V3 17.2  V4 11.8  V5 11.8
  V6  8.2  V7  8.2  V8  6.3  V9  6.3
} {
  [$tech findLayer $layer] setResistance $ohms
}

# The platform's rules hold one RC model, so a session of another corner may
# read the wires that the slow session extracted.
if {$spef_input ne ""} {
  if {![file readable $spef_input]} {
    fail "cannot read $spef_input"
  }
  set spef_file $spef_input
} else {
  set spef_file [file rootname $report_file].spef
  if {[catch {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
  } message]} {
    fail "cannot extract $layout_file: $message"
  }
}
if {[catch {read_spef $spef_file} message]} {
  fail "cannot read $spef_file: $message"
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
      # A bank clock gate sits behind its tunnel's regional gate, and its
      # macros stay in that region.
      if {$region ne "ungated" && [regexp {^(.+)\.u_([a-z]+)_gate\.} [$inst getName] -> parent bank]
          && ![string match u_clock_ctrl* $parent]} {
        set ::bank_gate([$inst getName]) $region
        walk [[$inst findITerm GCLK] getNet] $clock $region
        continue
      }
      if {![regexp {^u_clock_ctrl\.u_([a-z0-9]+)_gate\.} [$inst getName] -> gate_region]} {
        fail "clock gate [$inst getName] belongs to no region"
      }
      set ::gate_pin($gate_region) $iterm
      set ::gate_clock($gate_region) $clock
      set ::gate_inst($gate_region) [$inst getName]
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
array unset bank_gate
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

# A miss of a target counts at the slow corner alone. A figure that cannot
# be had fails the report at every corner.
set misses {}
set faults {}
proc miss {text} {
  if {$::judged} {
    lappend ::misses $text
  }
}
proc fault {text} {
  lappend ::faults $text
}

proc margin {value} {
  if {!$::judged} {
    return [format "%8s" -]
  }
  return [format "%+8.1f" $value]
}

proc spread {iterms} {
  set values {}
  foreach iterm $iterms {
    set value [insertion $iterm]
    if {$value eq ""} {
      fault "no clock arrival at [[$iterm getInst] getName]"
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
puts $report "dp_bam clock report at $corner, extracted wires, ps"
puts $report ""
if {$judged} {
  puts $report "The targets are judged at this corner. A margin is the distance of a"
  puts $report "figure from its bar, negative on a miss."
} else {
  puts $report "Figures only. The targets are judged at SS, so this corner gives no"
  puts $report "margin and no miss."
}
puts $report "Insertion is the mean of the early and late arrival of the rising edge."
puts $report "The SRAM view is typical at every corner."

# Insertion by clock, region and kind
puts $report ""
puts $report "1. Insertion by clock, region and kind"
puts $report ""
puts $report [format "%-10s %-10s %-10s %6s %8s %8s %8s %8s" clock region kind sinks min mean max margin]

foreach clock $clocks {
  set regions [lsort -unique [lmap key [array names sinks $clock,*] {lindex [split $key ,] 1}]]
  set clock_low  {}
  set clock_high {}
  foreach region $regions {
    set region_low  {}
    set region_high {}
    foreach kind {flop sram_input sram} {
      if {![info exists sinks($clock,$region,$kind)]} {
        continue
      }
      set figures [spread $sinks($clock,$region,$kind)]
      if {$figures eq ""} {
        continue
      }
      lassign $figures count low mean high
      if {$clock eq "core_clk"} {
        set room [expr {min($low - $insertion_low, $insertion_high - $high)}]
        set margin_text [margin $room]
        if {$room < 0} {
          miss [format "core_clk %s %s insertion %.1f to %.1f ps, outside %.0f to %.0f" \
            $region $kind $low $high $insertion_low $insertion_high]
        }
      } else {
        set margin_text [format "%8s" -]
      }
      puts $report [format "%-10s %-10s %-10s %6d %8.1f %8.1f %8.1f %s" \
        $clock $region $kind $count $low $mean $high $margin_text]
      set region_low  [expr {$region_low  eq "" ? $low  : min($region_low, $low)}]
      set region_high [expr {$region_high eq "" ? $high : max($region_high, $high)}]
    }
    if {$region_low ne ""} {
      set region_skew($clock,$region) [expr {$region_high - $region_low}]
      set clock_low  [expr {$clock_low  eq "" ? $region_low  : min($clock_low, $region_low)}]
      set clock_high [expr {$clock_high eq "" ? $region_high : max($clock_high, $region_high)}]
    }
  }
  if {$clock_low eq ""} {
    fault "no sink of $clock"
    continue
  }
  set skew_of($clock) [expr {$clock_high - $clock_low}]
}

# Skew within each region
puts $report ""
puts $report "2. Skew within each region, flops and SRAM pins together"
puts $report ""
puts $report [format "%-10s %-10s %8s" clock region skew]
foreach key [lsort [array names region_skew]] {
  lassign [split $key ,] clock region
  puts $report [format "%-10s %-10s %8.1f" $clock $region $region_skew($key)]
}

# Regional gates
puts $report ""
puts $report "3. Insertion to the regional gates"
puts $report ""
puts $report [format "%-10s %-10s %9s %8s" clock gate insertion margin]
foreach clock $clocks {
  set regions [lsort [lmap region [array names gate_pin] {
    if {$gate_clock($region) ne $clock} continue
    set region
  }]]
  if {$regions eq ""} {
    puts $report [format "%-10s %-10s %9s %8s" $clock none - -]
    continue
  }
  foreach region $regions {
    set value [insertion $gate_pin($region)]
    if {$value eq ""} {
      fault "no clock arrival at the $region gate"
      continue
    }
    set gate_insertion($region) $value
    puts $report [format "%-10s %-10s %9.1f %s" $clock $region $value [margin [expr {$gate_high - $value}]]]
    if {$value > $gate_high} {
      miss [format "%s gate insertion %.1f ps, over %.0f" $region $value $gate_high]
    }
  }
}

# Skew within each clock
puts $report ""
puts $report "4. Skew within each clock"
puts $report ""
puts $report [format "%-10s %8s %8s" clock skew margin]
foreach clock $clocks {
  if {![info exists skew_of($clock)]} {
    continue
  }
  puts $report [format "%-10s %8.1f %s" $clock $skew_of($clock) [margin [expr {$skew_high - $skew_of($clock)}]]]
  if {$skew_of($clock) > $skew_high} {
    miss [format "%s skew %.1f ps, over %.0f" $clock $skew_of($clock) $skew_high]
  }
}

# Gated share
set gated 0
set total 0
foreach key [concat [array names sinks core_clk,*,flop] [array names sinks core_clk,*,sram_input]] {
  set count [llength $sinks($key)]
  incr total $count
  if {[lindex [split $key ,] 1] ne "ungated"} {
    incr gated $count
  }
}
if {$total == 0} {
  fault "no core_clk flop found"
}
set share [expr {$total ? 100.0 * $gated / $total : 0.0}]
puts $report ""
puts $report "5. Gated share"
puts $report ""
set share_text [format "core_clk flops behind a regional gate: %d of %d, %.2f %%" $gated $total $share]
if {$judged} {
  append share_text [format ", margin %+.1f points" [expr {$share - $gated_low}]]
}
puts $report $share_text
if {$share < $gated_low} {
  miss [format "gated share %.2f %%, under %.0f" $share $gated_low]
}

# ----------------------------------------------------------------------------
# Gate enables
# ----------------------------------------------------------------------------

# Worst setup path of a mode into a pin, optionally from given cells, as
# {slack startpoint launch-clock-arrival}.
proc worst_setup {scene pin {from {}}} {
  set options [list -path_delay max -scene $scene -to $pin]
  if {$from ne ""} {
    lappend options -from $from
  }

  # The constraints are read before the scenes and parasitics, so a port's
  # input delay finds no reference register here and launches at zero. In
  # mode func a core_clk port launches at the mean clock arrival, as the
  # port budgets have it, so its slack is taken less the late arrival of the
  # register that the budget refers to. Port paths are therefore searched
  # apart, and each search frees the paths of the one before.
  set port_launch 0.0
  set searches [list $options]
  if {$from eq "" && [string match *_func $scene]} {
    set reference [lindex [at_mean_arrival core_clk] end]
    set port_launch [get_property $reference arrival_max_rise]
    set port_search $options
    lappend port_search -from [get_ports -quiet {sw_rx_* la_*}]
    lappend searches $port_search
  }

  set worst {}
  foreach search $searches {
    foreach path [find_timing_paths {*}$search] {
      set slack [get_property $path slack]
      set start [get_property $path startpoint]
      set name  [get_full_name $start]
      if {[get_ports -quiet $name] ne ""} {
        set launch [format %.1f $port_launch]
        set slack  [expr {$slack - $port_launch}]
      } else {
        set cell   [get_cells -of_objects $start]
        set name   [get_full_name $cell]
        set launch -
        foreach clock_pin [get_pins -of_objects $cell -filter "direction == input"] {
          if {[sta::is_clock $clock_pin]} {
            set launch [format %.1f [get_property $clock_pin arrival_max_rise]]
          }
        }
      }
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $name $launch]
      }
    }
  }
  return $worst
}

puts $report ""
puts $report "6. Gate enable setup"
puts $report ""
puts $report "Each enable is timed to its gate in both modes. The clock arrivals are"
puts $report "those of the check, early at the gate and late at the launching register."
puts $report "The constraints of mode shift leave scan_en free, so the registers behind"
puts $report "the gates launch in both modes. The bar is zero slack, so the slack is"
puts $report "also the margin."
puts $report ""
puts $report [format "%-10s %-6s %8s %8s %8s  %s" gate mode slack gate launch startpoint]
foreach region [lsort [array names gate_inst]] {
  set enable [get_pins -quiet "$gate_inst($region)/ENA"]
  set clock_pin [get_pins -quiet "$gate_inst($region)/CLK"]
  if {$enable eq "" || $clock_pin eq ""} {
    fault "no ENA or CLK pin on $gate_inst($region)"
    continue
  }
  set gate_arrival [format %.1f [get_property $clock_pin arrival_min_rise]]
  foreach mode {func shift} {
    set worst [worst_setup ${::corner}_$mode $enable]
    if {$worst eq ""} {
      fault "no setup path to the $region gate enable in mode $mode"
      continue
    }
    lassign $worst slack start launch
    puts $report [format "%-10s %-6s %8.1f %8s %8s  %s" $region $mode $slack $gate_arrival $launch $start]
    if {$slack < $enable_low} {
      miss [format "%s gate enable slack %.1f ps in mode %s, from %s" $region $slack $mode $start]
    }
  }
}

# Tunnel wake path
set hop_registers {}
foreach cell [get_cells -quiet u_ingress.header_data*] {
  if {[regexp {^u_ingress\.header_data\[(\d+)\]} [get_full_name $cell] -> bit] && $bit >= 16 && $bit <= 26} {
    lappend hop_registers $cell
  }
}
if {[llength $hop_registers] != 11} {
  fault "found [llength $hop_registers] hop-ID header registers, expected 11"
}

puts $report ""
puts $report "7. Tunnel wake path"
puts $report ""
puts $report "A tunnel gate opens on the first beat of its tunnel. The path runs from"
puts $report "the ingress header register (hop ID, header_data\[26:16\]) through the"
puts $report "hop-ID compare to the gate enable, within one cycle."
puts $report ""
puts $report [format "%-10s %-6s %8s %8s %8s  %s" gate mode slack gate launch startpoint]
foreach region {tunnel0 tunnel1} {
  if {![info exists gate_inst($region)]} {
    fault "no $region gate"
    continue
  }
  if {$hop_registers eq ""} {
    continue
  }
  set enable [get_pins "$gate_inst($region)/ENA"]
  set gate_arrival [format %.1f [get_property [get_pins "$gate_inst($region)/CLK"] arrival_min_rise]]
  foreach mode {func shift} {
    set worst [worst_setup ${::corner}_$mode $enable $hop_registers]
    if {$worst eq ""} {
      fault "no path from the hop-ID registers to the $region gate enable in mode $mode"
      continue
    }
    lassign $worst slack start launch
    puts $report [format "%-10s %-6s %8.1f %8s %8s  %s" $region $mode $slack $gate_arrival $launch $start]
  }
}

# Bank clock gates of release 1.3
puts $report ""
puts $report "8. Bank clock gates"
puts $report ""
if {[array size bank_gate] == 0} {
  puts $report "This layout has no bank clock gate."
} else {
  puts $report "Each SRAM bank's gate sits behind its tunnel's regional gate and is"
  puts $report "enabled by the bank's chip enable. Its enable is timed to the gate in"
  puts $report "both modes, as in section 6. The gate's clock is its early arrival, and"
  puts $report "its macros' insertion is the mean over its clock pins."
  puts $report ""
  puts $report [format "%-40s %-6s %8s %8s %8s %8s  %s" gate mode slack gate macros launch startpoint]

  # Every bank gate clocks an equal share of the macros: the low and high
  # half of its bank, or the one macro of a wide bank.
  set macro_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      incr macro_count
    }
  }
  set bank_macros [expr {$macro_count / [array size bank_gate]}]

  foreach name [lsort [array names bank_gate]] {
    set enable [get_pins -quiet "$name/ENA"]
    set clock_pin [get_pins -quiet "$name/CLK"]
    if {$enable eq "" || $clock_pin eq ""} {
      fault "no ENA or CLK pin on $name"
      continue
    }
    set gate_arrival [format %.1f [get_property $clock_pin arrival_min_rise]]
    set macro_pins {}
    foreach term [[[[$block findInst $name] findITerm GCLK] getNet] getITerms] {
      if {[[[$term getInst] getMaster] getType] eq "BLOCK"} {
        lappend macro_pins $term
      }
    }
    set figures [spread $macro_pins]
    if {[llength $macro_pins] != $bank_macros || $figures eq ""} {
      fault "$name drives [llength $macro_pins] macro clock pins, expected $bank_macros"
      continue
    }
    set macro_mean [format %.1f [lindex $figures 2]]
    foreach mode {func shift} {
      set worst [worst_setup ${::corner}_$mode $enable]
      if {$worst eq ""} {
        fault "no setup path to the enable of $name in mode $mode"
        continue
      }
      lassign $worst slack start launch
      puts $report [format "%-40s %-6s %8.1f %8s %8s %8s  %s" [string map {\\ {}} $name] $mode $slack \
        $gate_arrival $macro_mean $launch $start]
      if {$slack < $enable_low} {
        miss [format "%s enable slack %.1f ps in mode %s, from %s" $name $slack $mode $start]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts $report ""
foreach text $faults {
  puts $report "FAULT $text"
}
foreach text $misses {
  puts $report "MISS $text"
}
if {$faults eq "" && $misses eq ""} {
  if {$judged} {
    puts $report "All clock targets met."
  } else {
    puts $report "Targets not judged at $corner."
  }
}
close $report

set handle [open $report_file]
puts -nonewline [read $handle]
close $handle
if {$faults ne "" || $misses ne ""} {
  exit 1
}
