# ----------------------------------------------------------------------------
# place_facts.tcl   worst setup path of each endpoint, placed design
# ----------------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set layout_file [env_or LAYOUT_DEF  $results_dir/$design_name.place.def]
set facts_file  [env_or PLACE_FACTS $reports_dir/place_facts.tsv]
if {![file readable $layout_file]} {
  puts stderr "place_facts: cannot read $layout_file"
  exit 1
}

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout_file
read_sdc $sdc_file
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Clock of every register and macro clock pin
set facts [open $facts_file w]
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    puts $facts [join [list sink [get_name $clock] [get_full_name $pin] 0] \t]
  }
}

# Worst path of each endpoint, in the sign-off timer's fields
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set endpoint [get_property $path_end endpoint]
  set start    [get_full_name [get_property $path_end startpoint]]
  set slack    [get_property $path_end slack]
  set name     [get_full_name $endpoint]
  if {[get_property $endpoint is_port]} {
    set check "output setup"
  } elseif {[regexp {/(RESETN|SETN)$} $name]} {
    set check recovery
  } else {
    set check setup
  }
  puts $facts [join [list slack max $check 0 [format %.6f [expr {$slack * 1e-3}]] $name $start] \t]
  incr count
}
# Enables of the clock gates from the input ports as well, since a register
# launches the worst path to them under ideal clocks
foreach pin [get_pins -hierarchical */ENA] {
  foreach path_end [find_timing_paths -path_delay max -from [all_inputs] -to $pin] {
    puts $facts [join [list slack max setup 0 [format %.6f [expr {[get_property $path_end slack] * 1e-3}]] \
      [get_full_name $pin] [get_full_name [get_property $path_end startpoint]]] \t]
  }
}
close $facts

# The switch port's path to each gate enable, and the worst hold paths
set paths_file [env_or PLACE_PATHS [file rootname $facts_file]_paths.rpt]
report_checks -path_delay max -from [get_ports sw_rx_valid] -to [get_pins -hierarchical */ENA] \
  -format full_clock_expanded -digits 1 > $paths_file
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $paths_file
if {$count == 0} {
  puts stderr "place_facts: no setup path"
  exit 1
}
puts "place_facts: $count endpoints"
