# ----------------------------------------------------------------------------
# guides.tcl   placement regions of the link FIFOs
# ----------------------------------------------------------------------------

if {$fifo_guide eq "none"} {
  puts "place: link FIFOs placed without guides"
  return
}
if {$fifo_guide ni {fifo read}} {
  error "guides: fifo_guide is $fifo_guide, not none, fifo or read"
}
if {$fifo_guide_type ni {INCLUSIVE EXCLUSIVE}} {
  error "guides: fifo_guide_type is $fifo_guide_type, not INCLUSIVE or EXCLUSIVE"
}

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

# ----------------------------------------------------------------------------
# Logic that feeds only a set of cells
# ----------------------------------------------------------------------------

# Only flops keep their instance path in the flat netlist, so a FIFO also
# takes every logic cell whose loads all lie within it, found stage by stage
# back from its flops.
proc drives_only {inst member_array} {
  upvar $member_array member
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {$load ne $iterm && ![info exists member([$load getInst])]} {
        return 0
      }
    }
  }
  return 1
}

proc add_feeding_logic {member_array} {
  upvar $member_array member
  set added    0
  set frontier [array names member]
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne "INPUT" || [$iterm isClocked] || $net eq "NULL"
            || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        foreach source [$net getITerms] {
          if {[$source getIoType] ne "OUTPUT"} {
            continue
          }
          set driver [$source getInst]
          set master [$driver getMaster]
          if {[info exists member($driver)] || [$master getType] ne "CORE" || [$master isSequential]} {
            continue
          }
          if {[drives_only $driver member]} {
            set member($driver) 1
            lappend next $driver
            incr added
          }
        }
      }
    }
    set frontier $next
  }
  return $added
}

# ----------------------------------------------------------------------------
# Regions and groups
# ----------------------------------------------------------------------------

proc micron {value} {
  return [format %.1f [expr {$value / double($::dbu)}]]
}

foreach tunnel {0 1} {
  set prefix "g_tunnel\[$tunnel\].u_link_fifo."

  # Flops of the FIFO, or of its read side alone
  set read_port [$block findBTerm dp${tunnel}_clk]
  if {$read_port eq "NULL"} {
    error "guides: no port dp${tunnel}_clk"
  }
  set read_clock [$read_port getNet]
  array unset member
  set flops 0
  foreach inst [$block getInsts] {
    if {![string equal -length [string length $prefix] $prefix [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    if {$fifo_guide eq "read"} {
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] ne $read_clock} {
        continue
      }
    }
    set member($inst) 1
    incr flops
  }
  if {$flops == 0} {
    error "guides: no cells of ${prefix}* for the $fifo_guide guide"
  }
  set logic [add_feeding_logic member]

  # Macro row of the tunnel
  set buffer_prefix "g_tunnel\[$tunnel\].u_buffer."
  set row {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getType] eq "BLOCK"
        && [string equal -length [string length $buffer_prefix] $buffer_prefix $name]} {
      set box [$inst getBBox]
      if {$row eq ""} {
        set row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $row x0 y0 x1 y1
        set row [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      }
    }
  }
  if {$row eq ""} {
    error "guides: tunnel $tunnel has no macros"
  }
  lassign $row row_x0 row_y0 row_x1 row_y1
  set north [expr {$row_y0 > $middle}]

  # The whole FIFO takes the half of the centre band on the side of its
  # macros, from the row's west end to the east edge, and the strip east of
  # the row beside its pins. The read side alone takes the east strip from
  # the trunk line outwards.
  if {$fifo_guide eq "fifo" && $north} {
    set boxes [list [list $row_x0 $middle [$core xMax] $row_y0] \
                    [list $row_x1 $row_y0 [$core xMax] [$core yMax]]]
  } elseif {$fifo_guide eq "fifo"} {
    set boxes [list [list $row_x0 $row_y1 [$core xMax] $middle] \
                    [list $row_x1 [$core yMin] [$core xMax] $row_y1]]
  } elseif {$north} {
    set boxes [list [list $row_x1 $middle [$core xMax] [$core yMax]]]
  } else {
    set boxes [list [list $row_x1 [$core yMin] [$core xMax] $middle]]
  }

  set name   fifo_guide_$tunnel
  set region [odb::dbRegion_create $block $name]
  if {$region eq "NULL"} {
    error "guides: region $name exists already"
  }
  $region setRegionType $fifo_guide_type
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  set cell_area 0.0
  foreach inst [array names member] {
    $group addInst $inst
    set master    [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }

  # Row area within the boxes, which the placement density must leave room in
  set row_area 0.0
  foreach placement_row [$block getRows] {
    set bounds [$placement_row getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set width  [expr {min($x1, [$bounds xMax]) - max($x0, [$bounds xMin])}]
      set height [expr {min($y1, [$bounds yMax]) - max($y0, [$bounds yMin])}]
      if {$width > 0 && $height > 0} {
        set row_area [expr {$row_area + $width * double($height) / $dbu / $dbu}]
      }
    }
  }
  set box_text [join [lmap box $boxes {format "{%s}" [join [lmap value $box {micron $value}]]}]]
  puts [format "place: guide %s (%s, %s) %s: %d flops and %d logic cells, %.0f um2 in %.0f um2 of rows (%.2f)" \
    $prefix* $fifo_guide $fifo_guide_type $box_text $flops $logic $cell_area $row_area [expr {$cell_area / $row_area}]]
  if {$cell_area > $place_density * $row_area} {
    error "guides: ${prefix}* needs more than the density $place_density leaves in its region"
  }
}
