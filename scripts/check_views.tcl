# ----------------------------------------------------------------------------
# check_views.tcl   timing facts of the hand-off netlist
# ----------------------------------------------------------------------------

set corner     $::env(VIEW_CORNER)
set views_dir  $::env(VIEWS_DIR)
set sdc_file   $::env(VIEW_SDC)
set facts_file $::env(VIEW_FACTS)
set macro_name fakeram_256x64
if {[info exists ::env(VIEW_MACRO)] && $::env(VIEW_MACRO) ne ""} {
  set macro_name $::env(VIEW_MACRO)
}

set facts [open $facts_file w]
proc fact {args} {
  puts $::facts [join $args \t]
}

# ----------------------------------------------------------------------------
# Kit and macro libraries of one corner
# ----------------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE INVBUF SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/$macro_name.lib

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_verilog $views_dir/dp_bam.v
link_design dp_bam

set cells 0
set unresolved 0
foreach inst [get_cells *] {
  incr cells
  if {[$inst liberty_cell] eq "NULL"} {
    incr unresolved
    fact unresolved [get_full_name $inst] [get_property $inst ref_name]
  }
}
fact cells $cells $unresolved

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

read_spef $views_dir/dp_bam_$corner.spef

# The committed constraints time the ports against the built tree.
set ::clock_tree_built 1
read_sdc $sdc_file

fact worst max [worst_slack -max]
fact worst min [worst_slack -min]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set split_ports [expr {[info exists ::env(VIEW_SPLIT_PORTS)] ? $::env(VIEW_SPLIT_PORTS) : {}}]
foreach port [get_ports *] {
  set direction [get_property $port direction]
  fact port [get_full_name $port] $direction [get_property $port slack_max] [get_property $port slack_min]
  if {$direction eq "input" && ![llength [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]]]} {
    fact unloaded [get_full_name $port]
  }
  if {[get_full_name $port] ni $split_ports} {
    continue
  }

  # Slack to or from each clock apart, so that a port that also has a
  # maximum delay to another clock is judged on its own clock
  foreach clock [all_clocks] {
    set slacks {}
    foreach side {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -to $clock -path_delay $side -group_path_count 1]
      } else {
        set ends [find_timing_paths -from $clock -to $port -path_delay $side -group_path_count 1]
      }
      lappend slacks [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "-"}]
    }
    if {[lsearch -exact $slacks -] < 0} {
      fact port_clock [get_full_name $port] [get_name $clock] {*}$slacks
    }
  }
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Reference pins of the port delays, as the SDC names them
set sdc_text [read [set channel [open $sdc_file]]]
close $channel
set references {}
foreach {match clock pin} [regexp -all -inline -- \
    {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $sdc_text] {
  dict set references $clock $pin 1
}
dict for {clock pins} $references {
  foreach pin [dict keys $pins] {
    set object [get_pins $pin]
    fact reference $clock $pin [get_property $object arrival_min_rise] [get_property $object arrival_max_rise]
  }
}

# Register and macro clock pins: earliest and latest rising arrival, and the
# extremes of the midpoint that the clock report gives
set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $macro_name" *] -filter "name == clk"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set early {}
  set late {}
  set middle {}
  foreach pin [concat [all_registers -clock $name -rise_clock $name -clock_pins] $macro_clock_pins] {
    if {$name ni [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
      continue
    }
    set min_arrival [get_property $pin arrival_min_rise]
    set max_arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $min_arrival] || ![string is double -strict $max_arrival]
        || abs($min_arrival) > 1e6 || abs($max_arrival) > 1e6} {
      continue
    }
    lappend early $min_arrival
    lappend late $max_arrival
    lappend middle [expr {($min_arrival + $max_arrival) / 2.0}]
  }
  if {[llength $early]} {
    fact insertion $name [llength $early] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
      [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
      [tcl::mathfunc::min {*}$middle] [tcl::mathfunc::max {*}$middle]
  }
}

foreach clock [all_clocks] {
  set port [get_ports -quiet [get_name $clock]]
  if {[llength $port]} {
    fact clock_port [get_name $clock] [get_property [lindex $port 0] slew_max_rise]
  }
}

fact end
close $facts
