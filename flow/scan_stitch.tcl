# ----------------------------------------------------------------------------
# scan_stitch.tcl   scan chains stitched by location, one clock each
# ----------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

array unset clock_of
array unset flops_of
foreach clock_name [lsort -unique $scan_chain_clocks] {
  set flops_of($clock_name) {}
  foreach cell [all_registers -clock $clock_name -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    if {[info exists clock_of($inst)]} {
      error "scan_stitch: [$inst getName] is clocked by $clock_of($inst) and $clock_name"
    }
    set clock_of($inst) $clock_name
    lappend flops_of($clock_name) $inst
  }
}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![info exists clock_of($inst)]} {
    error "scan_stitch: [$inst getName] has no chain clock"
  }
}

# ----------------------------------------------------------------------------
# Regions of the scan flops
# ----------------------------------------------------------------------------

# A flop's region is the regional gate its clock comes through, found by
# walking up the clock net through buffers; the other flops are ungated.
proc clock_region {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ungated
    }
    if {[regexp {^u_clock_ctrl\.u_([a-z0-9]+)_gate\.} [$driver getName] -> region]} {
      return $region
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      error "scan_stitch: clock of [$inst getName] passes [$driver getName], which is no buffer"
    }
    set net [lindex $inputs 0]
  }
  return ungated
}

array unset region_of
foreach clock_name [lsort -unique $scan_chain_clocks] {
  foreach inst $flops_of($clock_name) {
    set region_of($inst) [clock_region $inst]
  }
}

# ----------------------------------------------------------------------------
# Chains by region and location
# ----------------------------------------------------------------------------

# A chain keeps to the regions that settings give it, so that a shift hop
# does not cross between trees balanced apart. Chains that share a clock and
# a region list cut it into upright strips of equal count; each strip is then
# walked in bands from south to north, turning at each band. A chain over
# several regions takes them one after the other.
set band_height [expr {8 * 0.27 * $dbu}]

proc location_order {flops band_height} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

if {[llength $scan_chain_regions] != [llength $scan_chain_clocks]} {
  error "scan_stitch: [llength $scan_chain_regions] region lists for [llength $scan_chain_clocks] chains"
}
set groups {}
foreach clock_name $scan_chain_clocks regions $scan_chain_regions {
  set key [list $clock_name $regions]
  if {$key ni $groups} {
    lappend groups $key
  }
}

array unset chain_of
set placed 0
foreach key $groups {
  lassign $key clock_name regions
  set chains {}
  for {set chain 0} {$chain < [llength $scan_chain_clocks]} {incr chain} {
    if {[lindex $scan_chain_clocks $chain] eq $clock_name && [lindex $scan_chain_regions $chain] eq $regions} {
      lappend chains $chain
    }
  }
  set members {}
  foreach inst $flops_of($clock_name) {
    if {$region_of($inst) in $regions} {
      lappend members $inst
    }
  }
  incr placed [llength $members]

  if {[llength $chains] == 1} {
    set ordered {}
    foreach region $regions {
      set part {}
      foreach inst $members {
        if {$region_of($inst) eq $region} {
          lappend part $inst
        }
      }
      lappend ordered {*}[location_order $part $band_height]
    }
    set chain_of([lindex $chains 0]) $ordered
  } else {
    set by_x {}
    foreach inst $members {
      lappend by_x [list [lindex [$inst getLocation] 0] $inst]
    }
    set by_x [lsort -integer -index 0 $by_x]
    set count [llength $by_x]
    set first 0
    set strip_count [llength $chains]
    for {set position 0} {$position < $strip_count} {incr position} {
      set last  [expr {($position + 1) * $count / $strip_count - 1}]
      set strip {}
      foreach item [lrange $by_x $first $last] {
        lappend strip [lindex $item 1]
      }
      set chain_of([lindex $chains $position]) [location_order $strip $band_height]
      set first [expr {$last + 1}]
    }
  }

  foreach chain $chains {
    if {$chain_of($chain) eq ""} {
      error "scan_stitch: chain $chain has no $clock_name flops in $regions"
    }
    if {[llength $chain_of($chain)] > $scan_chain_limit} {
      error "scan_stitch: chain $chain holds [llength $chain_of($chain)] flops, over $scan_chain_limit"
    }
  }
}
if {$placed != [array size region_of]} {
  set lost {}
  foreach inst [array names region_of] {
    set listed 0
    foreach clock_name $scan_chain_clocks regions $scan_chain_regions {
      if {$clock_of($inst) eq $clock_name && $region_of($inst) in $regions} {
        set listed 1
      }
    }
    if {!$listed} {
      lappend lost "[$inst getName] ($clock_of($inst), $region_of($inst))"
    }
  }
  error "scan_stitch: flops in no chain: [lrange $lost 0 9]"
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------

# A flop whose D comes straight (through buffers and inverters only) from a
# flop of another clock, or from an asynchronous port, is a synchronizer's
# first stage and must not end a chain: such a tail flop moves to the front.
array unset register_clock
foreach clock [all_clocks] {
  foreach cell [all_registers -clock [get_full_name $clock] -cells] {
    set register_clock([get_full_name $cell]) [get_full_name $clock]
  }
}

proc port_clock {port_name} {
  foreach {clock_name patterns} $::port_clocks {
    foreach pattern $patterns {
      if {[string match $pattern $port_name]} {
        return $clock_name
      }
    }
  }
  return asynchronous
}

proc source_clock {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [port_clock [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      if {[info exists ::register_clock([$inst getName])]} {
        return $::register_clock([$inst getName])
      }
      return asynchronous
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
      return [source_clock [[lindex $inputs 0] getNet]]
    }
  }
  return {}
}

proc first_stage {inst clock_name} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set source [source_clock $net]
  return [expr {$source ne "" && $source ne $clock_name}]
}

set moved_ends 0
foreach chain [lsort -integer [array names chain_of]] {
  set clock_name [lindex $scan_chain_clocks $chain]
  set flops $chain_of($chain)
  set tail {}
  while {[llength $flops] > 1 && [first_stage [lindex $flops end] $clock_name]} {
    set tail [linsert $tail 0 [lindex $flops end]]
    set flops [lrange $flops 0 end-1]
    incr moved_ends
  }
  set chain_of($chain) [concat $tail $flops]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc remove_dead_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        return
      }
    }
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend inputs [$other getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getBTerms]] == 0 && [llength [$input getITerms]] == 1} {
        remove_dead_driver $input
        odb::dbNet_destroy $input
      }
    }
  }
}

set scan_mode_net [[$block findBTerm scan_mode] getNet]
set and_master    [$db findMaster $scan_and_master]

foreach chain [lsort -integer [array names chain_of]] {
  set scan_in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous $scan_in_net
  set position 0
  foreach inst $chain_of($chain) {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain${chain}_$position"]
    }
    set previous [$output getNet]
    incr position
  }

  # The port's constant driver gives way to scan_mode AND the chain end.
  set scan_out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  remove_dead_driver $scan_out_net
  set gate [odb::dbInst_create $block $and_master "scan_out_gate$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode_net
  [$gate findITerm Y] connect $scan_out_net
  lassign [[lindex $chain_of($chain) end] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $reports_dir/scan_chains.rpt w]
puts $report [format "%-6s %-10s %-26s %6s %6s  %-40s %s" chain clock regions flops hops first last]
foreach chain [lsort -integer [array names chain_of]] {
  set flops $chain_of($chain)
  set hops 0
  foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
    if {$region_of($previous) ne $region_of($next)} {
      incr hops
    }
  }
  puts $report [format "%-6d %-10s %-26s %6d %6d  %-40s %s" $chain [lindex $scan_chain_clocks $chain] \
    [join [lindex $scan_chain_regions $chain] ,] [llength $flops] $hops \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
puts $report "hops: shifts from a flop of one region to a flop of another"
puts $report "chain ends moved off synchronizer first stages: $moved_ends"
close $report
