# ----------------------------------------------------------------------------
# cts.tcl   core_clk trunk, regional trees and timing repair
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/scenes.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The tree is balanced on measured arrivals, so constraints that plan clock
# arrivals before the tree leave them out from here on.
set ::clock_tree_building 1

read_libraries
read_db $results_dir/$design_name.place.odb
read_modes
define_scenes
source $platform_dir/setRC.tcl

# The platform's clock wire is far more resistive than the M5 and upper
# layers that the trees are routed on.
set_wire_rc -clock -layer $clock_wire_layer

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set db      [ord::get_db]
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set trunk_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc sta_pin {iterm} {
  set name [[$iterm getMTerm] getName]
  return [get_pins -of_objects [sta::db_to_sta_inst [$iterm getInst]] -filter "name == $name"]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc centroid {iterms} {
  set total_x 0.0
  set total_y 0.0
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    set total_x [expr {$total_x + $x}]
    set total_y [expr {$total_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$total_x / $count}] [expr {$total_y / $count}]]
}

proc move_to {inst x y} {
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
}

set clock_cells {}
proc add_buffer {name master x y input_net} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  move_to $inst $x $y
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::clock_cells $inst
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Rising arrival at the slow corner, midway between early and late as the
# port budgets count it: {minimum mean maximum} over the pins.
proc arrival_range {pins} {
  set total 0.0
  set count 0
  set low  {}
  set high {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set arrival [expr {($early + $late) / 2.0}]
      set total [expr {$total + $arrival}]
      incr count
      if {$low eq "" || $arrival < $low} {
        set low $arrival
      }
      if {$high eq "" || $arrival > $high} {
        set high $arrival
      }
    }
  }
  if {$count == 0} {
    error "cts: no clock arrival at [get_full_name [lindex $pins 0]]"
  }
  return [list $low [expr {$total / $count}] $high]
}

proc mean_arrival {pins} {
  return [lindex [arrival_range $pins] 1]
}

# Offset of a branch's estimate from sign-off's reading of the routed design
proc offset_of {region} {
  if {[string match tunnel* $region]} {
    return [dict get $::insertion_offsets tunnel]
  }
  if {[dict exists $::insertion_offsets $region]} {
    return [dict get $::insertion_offsets $region]
  }
  return [dict get $::insertion_offsets clock]
}

# A pad goes midway between the driver of its loads and their centre, so a
# chain also splits a long wire.
proc pad_location {load_iterms} {
  lassign [centroid $load_iterms] x y
  foreach iterm [[[lindex $load_iterms 0] getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lassign [pin_location $iterm] driver_x driver_y
      return [list [expr {($x + $driver_x) / 2.0}] [expr {($y + $driver_y) / 2.0}]]
    }
  }
  return [list $x $y]
}

# Clock input of a branch's head, a buffer or a bank's clock gate
proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# Puts buffers ahead of the load pins of one net while each brings the mean
# arrival at the measured pins nearer to the target, then gives the last one
# the threshold voltage that comes nearest to it.
proc pad_clock {load_iterms measured target name masters} {
  set added 0
  set arrival [mean_arrival $measured]
  set last {}
  while {$target - $arrival > $::pad_tolerance} {
    if {$added == 40} {
      error "cts: $name stays at [format %.0f $arrival] ps after 40 buffers"
    }
    set pins [lmap iterm $load_iterms {sta_pin $iterm}]
    lassign [pad_location $load_iterms] x y
    set buffer [insert_buffer -buffer_cell [lindex $masters 0] -load_pins $pins \
      -location [list $x $y] -buffer_name ${name}_pad$added -net_name ${name}_pad${added}_net]
    estimate_parasitics -placement
    set previous $arrival
    set arrival [mean_arrival $measured]

    # A pad that overshoots tries the faster threshold voltages before it
    # goes, since one stage of the slowest can exceed a short gap twice over.
    foreach master [lrange $masters 1 end] {
      if {$arrival - $target <= $target - $previous} {
        break
      }
      [sta::sta_to_db_inst $buffer] swapMaster [$::db findMaster $master]
      estimate_parasitics -placement
      set arrival [mean_arrival $measured]
    }
    if {$arrival - $target > $target - $previous} {
      remove_buffers [list $buffer]
      estimate_parasitics -placement
      set arrival $previous
      break
    }
    set last [sta::sta_to_db_inst $buffer]
    lappend ::clock_cells $last
    incr added
  }
  if {$last ne "" && $arrival > $target} {
    set best [[$last getMaster] getName]
    set best_error [expr {abs($arrival - $target)}]
    foreach master [lrange $masters 1 end] {
      $last swapMaster [$::db findMaster $master]
      estimate_parasitics -placement
      set error [expr {abs([mean_arrival $measured] - $target)}]
      if {$error < $best_error} {
        set best $master
        set best_error $error
      }
    }
    $last swapMaster [$::db findMaster $best]
    estimate_parasitics -placement
    set arrival [mean_arrival $measured]
  }
  return [list $added $arrival]
}

# ----------------------------------------------------------------------------
# Regional gates and their sinks
# ----------------------------------------------------------------------------

array unset gate_of
array unset sinks_of
foreach cell [get_cells -filter "ref_name =~ ICG*" u_clock_ctrl.*] {
  set name [get_full_name $cell]
  if {![regexp {^u_clock_ctrl\.u_([a-z0-9]+)_gate\.} $name -> region]
      || ![dict exists $clock_taps $region]} {
    error "cts: no tap for the clock gate $name"
  }
  set gate_of($region) [$block findInst $name]
  set sinks_of($region) [loads_of [[$gate_of($region) findITerm GCLK] getNet]]
}
set gated_regions [lsort [array names gate_of]]
if {[llength $gated_regions] != [dict size $clock_taps] - 1} {
  error "cts: [llength $gated_regions] regional gates found for [dict size $clock_taps] taps"
}
set gate_cells [lmap region $gated_regions {set gate_of($region)}]

# The gates drive the roots of large trees, so they get the strongest plain
# ICG of the same function.
foreach inst $gate_cells {
  $inst swapMaster [$db findMaster $clock_gate_cell]
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every port that switches gets a buffer of its own, so that its load and
# drive do not depend on the logic behind it.
buffer_ports -inputs -outputs

# Timing repair may take a port's buffer out again where the port has slack
# to gain, so each input's single buffer is kept as it stands now. Clock
# ports are left to the trees.
set port_buffers {}
set unbuffered_ports {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net  [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || $port in {core_clk dp0_clk dp1_clk hclk}} {
    continue
  }
  set loads [loads_of $net]
  if {[llength $loads] == 0} {
    continue
  }
  set inst [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match BUF* [[$inst getMaster] getName]]} {
    lappend port_buffers $inst
  } else {
    lappend unbuffered_ports $port
  }
}
if {[llength $unbuffered_ports]} {
  error "cts: inputs without a single port buffer: $unbuffered_ports"
}
set_dont_touch [lmap inst $port_buffers {sta::db_to_sta_inst $inst}]
puts "cts: [llength $port_buffers] input port buffers kept"

# ----------------------------------------------------------------------------
# Ungated flops and other clocks
# ----------------------------------------------------------------------------

set other_clocks {dp0_clk dp1_clk hclk}
foreach clock $other_clocks {
  set sinks_of($clock) [loads_of [[$block findBTerm $clock] getNet]]
}

set root_net [[$block findBTerm core_clk] getNet]
set sinks_of(ungated) {}
foreach iterm [loads_of $root_net] {
  if {[$iterm getInst] ni $gate_cells} {
    lappend sinks_of(ungated) $iterm
  }
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Their pins come off the tree before it is built, since the tree builder
# would balance them as ordinary sinks, and go back on below.
array unset macros_of
foreach region $gated_regions {
  set macros_of($region) {}
  set flops {}
  foreach iterm $sinks_of($region) {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      lappend macros_of($region) $iterm
      $iterm disconnect
    } else {
      lappend flops $iterm
    }
  }
  set sinks_of($region) $flops
}

# Where the RTL gates each SRAM bank's clock, the bank's gate is a sink of its
# region in place of the macro pins. The gates come off the tree in the same
# way and head the SRAM branches below.
array unset banks_of
set bank_count 0
foreach region $gated_regions {
  set banks_of($region) {}
  set flops {}
  foreach iterm $sinks_of($region) {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      lappend flops $iterm
      continue
    }
    set bank_pins [loads_of [[$inst findITerm GCLK] getNet]]
    foreach pin $bank_pins {
      if {[[[$pin getInst] getMaster] getType] ne "BLOCK"} {
        error "cts: the clock gate [$inst getName] drives [[$pin getInst] getName], not only macros"
      }
    }
    lappend banks_of($region) [list $inst $bank_pins]
    lappend macros_of($region) {*}$bank_pins
    $iterm disconnect
    incr bank_count
  }
  set sinks_of($region) $flops
}
if {($bank_gate_cell eq "") != ($bank_count == 0)} {
  error "cts: $bank_count bank clock gates found, with the bank gate cell set to '$bank_gate_cell'"
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

foreach iterm [loads_of $root_net] {
  $iterm disconnect
}

set trunk_nets [list $root_net]
set stop_net() $root_net
foreach {stop parent x} $trunk_stops {
  set inst [add_buffer clock_trunk_$stop $trunk_buffer $x $trunk_y $stop_net($parent)]
  set stop_net($stop) [output_net $inst]
  lappend trunk_nets $stop_net($stop)
}

foreach region $gated_regions {
  lassign [dict get $clock_taps $region] stop x
  set sink_y [lindex [centroid $sinks_of($region)] 1]
  if {$region eq "manager"} {
    set y $sink_y
  } elseif {[string match tunnel* $region]} {
    set y [expr {$sink_y > $trunk_y ? $trunk_y + $tunnel_gate_offset : $trunk_y - $tunnel_gate_offset}]
  } else {
    set y $trunk_y
  }
  move_to $gate_of($region) $x $y
  [$gate_of($region) findITerm CLK] connect $stop_net($stop)
}

lassign [dict get $clock_taps ungated] stop x
set ungated_buffer [add_buffer clock_ungated $trunk_buffer $x $trunk_y $stop_net($stop)]
foreach iterm $sinks_of(ungated) {
  $iterm connect [output_net $ungated_buffer]
}

# Where a grade sets a clock port buffer, each other clock's port drives one
# buffer at its pin, so that the port net stays short when the tree lies far
# from the pin and the hand-off model's clock arcs hold for the top's driver.
foreach clock $other_clocks {
  set clock_root($clock) [[$block findBTerm $clock] getNet]
}
if {$clock_port_buffer ne ""} {
  foreach clock $other_clocks {
    set bterm [$block findBTerm $clock]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2.0, [$core xMin] + $dbu), [$core xMax] - $dbu) / $dbu}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2.0, [$core yMin] + $dbu), [$core yMax] - $dbu) / $dbu}]
    set loads [loads_of $clock_root($clock)]
    foreach iterm $loads {
      $iterm disconnect
    }
    set inst [add_buffer clock_${clock}_port $clock_port_buffer $x $y $clock_root($clock)]
    set clock_root($clock) [output_net $inst]
    foreach iterm $loads {
      $iterm connect $clock_root($clock)
    }
  }
}

# The trunk keeps its cells where they were put.
detailed_placement
foreach inst [concat $clock_cells $gate_cells] {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

set tree_nets [list [output_net $ungated_buffer]]
foreach region $gated_regions {
  lappend tree_nets [output_net $gate_of($region)]
}
foreach clock $other_clocks {
  lappend tree_nets $clock_root($clock)
}

clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] \
  -buf_list $tree_buffers -root_buf $tree_root_buffer -max_skew $tree_max_skew
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM branches
# ----------------------------------------------------------------------------

# The SRAM inputs need 55 ps of hold, so each tunnel's SRAMs are clocked ahead
# of its flops, on branches of their own from the gate. Facing SRAMs of one
# half share a buffer at their clock pins.
array unset sram_branches
foreach region $gated_regions {
  set sram_branches($region) {}

  # A bank gate takes the place of the branch buffer, midway between its
  # bank's two clock pins, so that both macros see the same wire.
  if {$banks_of($region) ne ""} {
    foreach bank $banks_of($region) {
      lassign $bank gate group
      lassign [centroid $group] x y
      $gate swapMaster [$db findMaster $bank_gate_cell]
      move_to $gate $x $y
      [$gate findITerm CLK] connect [output_net $gate_of($region)]
      regexp {u_([a-z]+)_gate} [$gate getName] -> bank_word
      lappend sram_branches($region) [list $gate $group clock_${region}_$bank_word]
    }
    continue
  }

  set pins {}
  foreach iterm $macros_of($region) {
    lappend pins [list [lindex [pin_location $iterm] 0] $iterm]
  }
  set groups {}
  set group {}
  set group_x {}
  foreach item [lsort -real -index 0 $pins] {
    lassign $item x iterm
    if {$group ne "" && $x - $group_x > $sram_pair_distance} {
      lappend groups $group
      set group {}
    }
    if {$group eq ""} {
      set group_x $x
    }
    lappend group $iterm
  }
  if {$group ne ""} {
    lappend groups $group
  }
  set index 0
  foreach group $groups {
    lassign [centroid $group] x y
    set branch [add_buffer clock_${region}_sram$index $macro_buffer $x $y [output_net $gate_of($region)]]
    foreach iterm $group {
      $iterm connect [output_net $branch]
    }
    lappend sram_branches($region) [list $branch $group [$branch getName]]
    incr index
  }
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------

set balance [open $reports_dir/cts_balance.rpt w]
puts $balance "Mean insertion at SS on estimated wires, ps"
puts $balance ""
puts $balance [format "%-14s %10s %10s %6s" branch before after pads]

# Roots of the flop trees, taken before the SRAM branches get their pads
foreach region $gated_regions {
  set branch_cells [lmap item $sram_branches($region) {lindex $item 0}]
  set roots_of($region) {}
  foreach iterm [loads_of [output_net $gate_of($region)]] {
    if {[$iterm getInst] ni $branch_cells} {
      lappend roots_of($region) $iterm
    }
  }
}

# The SRAM branches share the gate output with the flop trees, so padding
# either one moves the other by up to 20 ps through the load on the gate. The
# SRAM branches are padded first and topped up after the flops, when their
# pads go in below the first one and leave the gate alone.
proc pad_sram_branches {} {
  foreach region $::gated_regions {
    foreach item $::sram_branches($region) {
      lassign $item branch group name
      set measured [lmap iterm $group {sta_pin $iterm}]
      set before [mean_arrival $measured]
      set target [expr {$::macro_insertion + [dict get $::insertion_offsets sram]}]
      lassign [pad_clock [list [clock_input $branch]] $measured $target \
        $name $::pad_buffers] pads after
      puts $::balance [format "%-14s %10.1f %10.1f %6d" \
        [string range $name 6 end] $before $after $pads]
    }
  }
}
pad_sram_branches

# A regional gate with a planned arrival of its own gets it from a chain of
# pads that splits from its trunk stop and feeds that gate alone, so that no
# other gate moves. Its flops are then brought to the common insertion below
# it, as every region's are.
foreach {region target} $planned_gate_insertion {
  set clock_pin [$gate_of($region) findITerm CLK]
  set measured [list [sta_pin $clock_pin]]
  set before [mean_arrival $measured]
  lassign [pad_clock [list $clock_pin] $measured [expr {$target + [dict get $insertion_offsets ${region}_gate]}] \
    clock_${region}_gate $pad_buffers] pads after
  puts $balance [format "%-14s %10.1f %10.1f %6d" ${region}_gate $before $after $pads]
}

# Each tree is built on its own, so the shorter ones get buffers between
# their gate and their tree until all flops meet at one insertion. The other
# clocks are brought to it too, since scan shift runs every clock in phase
# and times their crossings with core_clk for hold.
set regions [concat $gated_regions ungated $other_clocks]
foreach region $gated_regions {
  set root_of($region) [output_net $gate_of($region)]
}
set root_of(ungated) [output_net $ungated_buffer]
foreach clock $other_clocks {
  set root_of($clock) $clock_root($clock)
}
set routed_target $flop_insertion
foreach region $regions {
  set measured_of($region) [lmap iterm $sinks_of($region) {sta_pin $iterm}]
  set start_of($region) [mean_arrival $measured_of($region)]
  set routed_target [expr {max($routed_target, $start_of($region) - [offset_of $region])}]
}
foreach region $regions {
  set target [expr {$routed_target + [offset_of $region]}]
  if {![info exists roots_of($region)]} {
    set roots_of($region) [loads_of $root_of($region)]
  }
  lassign [pad_clock $roots_of($region) $measured_of($region) $target clock_$region $pad_buffers] pads after
  puts $balance [format "%-14s %10.1f %10.1f %6d" $region $start_of($region) $after $pads]
}
pad_sram_branches

close $balance

# The trunk, the trees and the balancing buffers stay as built, since timing
# repair would otherwise resize them and undo the balance.
proc clock_network {net} {
  set cells {}
  foreach iterm [loads_of $net] {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || ([$master isSequential] && ![string match ICG* [$master getName]])} {
      continue
    }
    set output [output_net $inst]
    if {$output ne "NULL"} {
      lappend cells $inst {*}[clock_network $output]
    }
  }
  return $cells
}
set tree_cells {}
foreach clock {core_clk dp0_clk dp1_clk hclk} {
  lappend tree_cells {*}[clock_network [[$block findBTerm $clock] getNet]]
}
set_dont_touch [lmap inst $tree_cells {sta::db_to_sta_inst $inst}]
set_dont_touch [lmap net $trunk_nets {get_nets [$net getName]}]
puts "cts: [llength $tree_cells] clock network cells kept as built"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Port budgets follow the tree, so the constraints are read again now that it
# stands.
set ::clock_tree_built 1
read_modes

detailed_placement
estimate_parasitics -placement
set setup_before [worst_slack -max -scene slow]
set hold_before  [hold_worst]

repair_timing -setup -setup_margin $setup_margin
set cell_count [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [expr {[llength [$block getInsts]] - $cell_count}]

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports_dir/cts_legality.rpt
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db      $results_dir/$design_name.cts.odb
write_def     $results_dir/$design_name.cts.def
write_verilog -remove_cells $tap_master $results_dir/$design_name.cts.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report [open $reports_dir/cts_timing.rpt w]
puts $report [format "%-28s %10.1f ps" "setup worst, before repair" $setup_before]
puts $report [format "%-28s %10.1f ps" "hold worst, before repair"  $hold_before]
foreach scene {slow fast shift_slow shift_fast} {
  puts $report [format "%-28s %10.1f ps" "setup worst, $scene" [worst_slack -max -scene $scene]]
  puts $report [format "%-28s %10.1f ps" "setup tns, $scene"   [total_negative_slack -max -scene $scene]]
  puts $report [format "%-28s %10.1f ps" "hold worst, $scene"  [worst_slack -min -scene $scene]]
  puts $report [format "%-28s %10.1f ps" "hold tns, $scene"    [total_negative_slack -min -scene $scene]]
}
puts $report [format "%-28s %10d"    "hold buffers" $hold_buffers]
close $report

# Clock arrival by branch
set report [open $reports_dir/cts_latency.rpt w]
puts $report [format "%-14s %6s %8s %8s %8s" branch sinks "min ps" "mean ps" "max ps"]
foreach region $regions {
  lassign [arrival_range $measured_of($region)] low mean high
  puts $report [format "%-14s %6d %8.1f %8.1f %8.1f" $region [llength $measured_of($region)] $low $mean $high]
}
foreach region $gated_regions {
  if {$macros_of($region) ne ""} {
    lassign [arrival_range [lmap iterm $macros_of($region) {sta_pin $iterm}]] low mean high
    puts $report [format "%-14s %6d %8.1f %8.1f %8.1f" ${region}_sram [llength $macros_of($region)] $low $mean $high]
  }
  lassign [arrival_range [list [sta_pin [$gate_of($region) findITerm CLK]]]] low mean high
  puts $report [format "%-14s %6d %8.1f %8.1f %8.1f" ${region}_gate 1 $low $mean $high]
}
close $report

# Hold on every SRAM input pin, listed at the fast corner
set sram_inputs {}
foreach region $gated_regions {
  foreach iterm $macros_of($region) {
    lappend sram_inputs {*}[get_pins -of_objects [sta::db_to_sta_inst [$iterm getInst]] -filter "direction == input"]
  }
}
report_checks -path_delay min -scenes fast -to $sram_inputs -format end \
  -group_path_count 100000 -endpoint_path_count 1 > $reports_dir/cts_sram_hold.rpt
set worst_sram_hold {}
set failing_sram_hold 0
foreach pin $sram_inputs {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF"} {
    continue
  }
  if {$worst_sram_hold eq "" || $slack < $worst_sram_hold} {
    set worst_sram_hold $slack
  }
  if {$slack < 0} {
    incr failing_sram_hold
  }
}

report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports_dir/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $reports_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/cts_electrical.rpt
report_design_area > $reports_dir/cts_area.rpt

puts [format "cts: setup worst %.1f ps, tns %.1f ps, hold worst %.1f ps, %d hold buffers" \
  [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] [hold_worst] $hold_buffers]
puts [format "cts: SRAM input hold worst %.1f ps, %d pins failing of %d" \
  $worst_sram_hold $failing_sram_hold [llength $sram_inputs]]
