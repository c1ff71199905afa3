# ----------------------------------------------------------------------------
# region_picture.tcl   placed cells coloured by clock region
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set layout_file $::env(LAYOUT_DEF)
set cells_file  $::env(REGION_CELLS)
set png_file    {}
if {[info exists ::env(REGION_PNG)]} {
  set png_file $::env(REGION_PNG)
}
set png_width 700

proc fail {message} {
  puts stderr "region_picture: $message"
  exit 1
}

if {![file readable $layout_file]} {
  fail "cannot read $layout_file"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Liberty marks the sequential masters, which the LEF does not.
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib*] {
    read_liberty $lib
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

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Region of each flop and macro from its clock
# ----------------------------------------------------------------------------

array unset region_of
array unset clock_cell

proc walk {net region} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || ([$master isSequential] && ![string match ICG* [$master getName]])} {
      set ::region_of($inst) $region
      continue
    }
    if {[info exists ::clock_cell($inst)]} {
      continue
    }
    set below $region
    if {[string match ICG* [$master getName]]} {
      if {![regexp {^u_clock_ctrl\.u_([a-z0-9]+)_gate\.} [$inst getName] -> below]} {
        fail "clock gate [$inst getName] belongs to no region"
      }
    }
    set ::region_of($inst)  $below
    set ::clock_cell($inst) 1
    foreach other [$inst getITerms] {
      if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} {
        walk [$other getNet] $below
      }
    }
  }
}

foreach {clock region} {core_clk ungated dp0_clk dp0 dp1_clk dp1 hclk hclk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no clock port $clock"
  }
  walk [$port getNet] $region
}

# ----------------------------------------------------------------------------
# Unit of each named cell
# ----------------------------------------------------------------------------

# The netlist is flat. Flops and macros keep their instance path, and the
# link FIFO is split into its write and read side by clock.
array unset unit_of
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE BLOCK} || [string match TAPCELL* [$master getName]]
      || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  lappend cells $inst
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(g_tunnel\[[0-9]\]\.u_[a-z_]+|u_[a-z0-9_]+)\.} $name -> unit]} {
    if {[string match *u_link_fifo $unit] && [info exists region_of($inst)]} {
      if {[string match dp* $region_of($inst)]} {
        append unit .read
      } else {
        append unit .write
      }
    }
    set unit_of($inst) $unit
  }
}
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] eq "BLOCK"} {
    if {![info exists region_of($inst)]} {
      fail "sequential cell [$inst getName] has no clock"
    }
    if {![info exists unit_of($inst)]} {
      fail "sequential cell [$inst getName] belongs to no unit"
    }
  }
}

# ----------------------------------------------------------------------------
# Combinational cells by the cells they drive
# ----------------------------------------------------------------------------

# Each cell takes the most frequent region and unit among the cells its
# outputs drive, found depth first. A cell that drives only ports takes them
# from the cells that drive it instead.
proc majority {votes} {
  set best  {}
  set count 0
  foreach {key value} $votes {
    if {$value > $count} {
      set best  $key
      set count $value
    }
  }
  return $best
}

proc resolve {inst direction} {
  if {[info exists ::region_of($inst)] && [info exists ::unit_of($inst)]} {
    return
  }
  if {[info exists ::visiting($inst)]} {
    return
  }
  set ::visiting($inst) 1
  array set region_votes {}
  array set unit_votes {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN TIEOFF}} {
      continue
    }
    if {$direction eq "forward" && [$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    if {$direction eq "backward" && [$iterm getIoType] ne "INPUT"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      set other_type [$other getIoType]
      if {($direction eq "forward" && $other_type eq "OUTPUT") || ($direction eq "backward" && $other_type ne "OUTPUT")} {
        continue
      }
      resolve $neighbour $direction
      if {[info exists ::region_of($neighbour)]} {
        incr region_votes($::region_of($neighbour))
      }
      if {[info exists ::unit_of($neighbour)]} {
        incr unit_votes($::unit_of($neighbour))
      }
    }
  }
  if {![info exists ::region_of($inst)] && [array size region_votes]} {
    set ::region_of($inst) [majority [array get region_votes]]
  }
  if {![info exists ::unit_of($inst)] && [array size unit_votes]} {
    set ::unit_of($inst) [majority [array get unit_votes]]
  }
  unset ::visiting($inst)
}

interp recursionlimit {} 100000
array unset visiting
foreach direction {forward backward} {
  foreach inst $cells {
    resolve $inst $direction
  }
}

set unresolved 0
foreach inst $cells {
  if {![info exists region_of($inst)] || ![info exists unit_of($inst)]} {
    incr unresolved
    puts "region_picture: no region or unit for [$inst getName] ([[$inst getMaster] getName])"
  }
}
if {$unresolved > 0} {
  fail "$unresolved cells have no region or unit"
}

# ----------------------------------------------------------------------------
# Cell and pin list
# ----------------------------------------------------------------------------

proc micron {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

set list_file [open $cells_file w]
puts $list_file "# layout $layout_file"
foreach inst $cells {
  set box  [$inst getBBox]
  set kind comb
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set kind macro
  } elseif {[info exists clock_cell($inst)]} {
    set kind clock
  } elseif {[[$inst getMaster] isSequential]} {
    set kind flop
  }
  set area [expr {[$box getDX] * [$box getDY] / double($dbu) / $dbu}]
  puts $list_file [format "cell %s %s %s %s %s %s %.4f" [string map {\\ {}} [$inst getName]] $region_of($inst) $unit_of($inst) \
    $kind [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]] $area]
}

# A port belongs to every unit that has a cell on its net. Scan ports are
# left out, since the chains are stitched by location.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match scan_* [$port getName]]} {
    continue
  }
  set units {}
  foreach iterm [$net getITerms] {
    if {[info exists unit_of([$iterm getInst])]} {
      lappend units $unit_of([$iterm getInst])
    }
  }
  if {$units eq ""} {
    set units unused
  }
  set found [$port getFirstPinLocation]
  if {![lindex $found 0]} {
    fail "port [$port getName] is not placed"
  }
  puts $list_file [format "pin %s %s %s %s" [$port getName] [join [lsort -unique $units] ,] [micron [lindex $found 1]] [micron [lindex $found 2]]]
}

set boxes [list Die [$block getDieArea] Core [$block getCoreArea]]
foreach inst $cells {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend boxes macro [$inst getBBox]
  }
}
foreach {name box} $boxes {
  puts $list_file [format "box %s %s %s %s %s" $name [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Wire length
# ----------------------------------------------------------------------------

# Half perimeter of every signal net, and the routed length where there is
# wire
set hpwl  0
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set found [$iterm getAvgXY]
    if {[lindex $found 0]} {
      lappend xs [lindex $found 1]
      lappend ys [lindex $found 2]
    }
  }
  foreach port [$net getBTerms] {
    set found [$port getFirstPinLocation]
    if {[lindex $found 0]} {
      lappend xs [lindex $found 1]
      lappend ys [lindex $found 2]
    }
  }
  if {[llength $xs] > 1} {
    set hpwl [expr {$hpwl + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
puts $list_file [format "wire hpwl %.1f" [expr {$hpwl / double($dbu)}]]

if {$wired > 0} {
  set wire_file [file rootname $cells_file].wire
  report_wire_length -net * -detailed_route -file $wire_file
  set routed 0.0
  set handle [open $wire_file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^drt: \S+ ([0-9.]+) } $line -> length]} {
      set routed [expr {$routed + $length}]
    }
  }
  close $handle
  if {$routed == 0.0} {
    fail "no routed length in $wire_file"
  }
  puts $list_file [format "wire routed %.1f" $routed]
}
close $list_file
puts "region_picture: [llength $cells] cells listed in $cells_file"

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

if {$png_file eq ""} {
  exit 0
}
file delete -force $png_file

# Highlight groups of the viewer, with its colours for the legend. Both read
# sides of the link FIFOs share one colour, as they sit on opposite halves.
set legend {
  ingress   1  #ffff00
  manager   3  #ff00ff
  tunnel0   0  #00ff00
  tunnel1   2  #00ffff
  ungated   4  #ff0000
  dp0,dp1   7  #4060ff
  hclk      6  #c000c0
}
foreach {regions group color} $legend {
  foreach region [split $regions ,] {
    set group_of($region) $group
  }
}

set highlights {}
foreach inst $cells {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    lappend highlights [$inst getName] $group_of($region_of($inst))
  }
}

set die      [$block getDieArea]
set die_x1   [micron [$die xMax]]
set die_y1   [micron [$die yMax]]
set legend_x    -20.0
set legend_y    -12.0
set legend_step [expr {($die_x1 + 30.0) / 7.0}]

# Pin groups are drawn as bars just outside the die, since single pins are
# below a pixel. The bars are regions of the database in memory only. The
# label of a group sits at the given fraction of its bar.
set pin_groups {
  switch    {sw_rx_* sw_crd_*}     0.2
  lane      {la_*}                 0.5
  core_clk  {core_clk core_rst_n}  0.5
  AHB       {hclk hresetn ahb_*}   0.5
  dp0       {dp0_*}                0.5
  dp1       {dp1_*}                0.5
  scan      {scan_*}               0.5
}
set bar_gap   [expr {round(1.0 * $dbu)}]
set bar_width [expr {round(1.5 * $dbu)}]
set labels {}
foreach {label patterns fraction} $pin_groups {
  set xs {}
  set ys {}
  foreach port [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$port getName]]} {
        set found [$port getFirstPinLocation]
        lappend xs [lindex $found 1]
        lappend ys [lindex $found 2]
        break
      }
    }
  }
  if {$xs eq ""} {
    fail "no pins of group $label"
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  if {$x1 - $x0 < $y1 - $y0} {
    set at_y [expr {($y0 + $fraction * ($y1 - $y0)) / double($dbu)}]
    if {$x0 < [$die xMax] / 2} {
      set x1 [expr {[$die xMin] - $bar_gap}]
      set x0 [expr {$x1 - $bar_width}]
      lappend labels [micron [expr {$x0 - $bar_gap}]] $at_y "right center" $label
    } else {
      set x0 [expr {[$die xMax] + $bar_gap}]
      set x1 [expr {$x0 + $bar_width}]
      lappend labels [micron [expr {$x1 + $bar_gap}]] $at_y "left center" $label
    }
  } else {
    set at_x [expr {($x0 + $fraction * ($x1 - $x0)) / double($dbu)}]
    if {$y0 < [$die yMax] / 2} {
      set y1 [expr {[$die yMin] - $bar_gap}]
      set y0 [expr {$y1 - $bar_width}]
      lappend labels $at_x [micron [expr {$y0 - $bar_gap}]] "top center" $label
    } else {
      set y0 [expr {[$die yMax] + $bar_gap}]
      set y1 [expr {$y0 + $bar_width}]
      lappend labels $at_x [micron [expr {$y1 + $bar_gap}]] "bottom center" $label
    }
  }
  set bar [odb::dbRegion_create $block pins_$label]
  odb::dbBox_create $bar $x0 $y0 $x1 $y1
}

# The display controls and labels work only with the viewer open, so the
# picture is taken in a viewer that closes again at once.
set picture_commands {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Nets/*" visible false
  foreach {name group} $::highlights {
    gui::highlight_inst $name $group
  }
  set x $::legend_x
  foreach {regions group color} $::legend {
    gui::add_label $x $::legend_y $regions "bottom left" $color 13
    set x [expr {$x + $::legend_step}]
  }
  foreach {x y anchor label} $::labels {
    gui::add_label $x $y $label $anchor white 11
  }
  save_image -area [list -22.0 -24.0 [expr {$::die_x1 + 14.0}] [expr {$::die_y1 + 9.0}]] -width $::png_width $::png_file
}
gui::show $picture_commands false
if {![file exists $png_file]} {
  fail "no picture written to $png_file"
}
