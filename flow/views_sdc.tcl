# ----------------------------------------------------------------------------
# views_sdc.tcl   constraints of one mode and corner, as a timer reads them
# ----------------------------------------------------------------------------

# The SDC views are written in a plain timer session on the handed-off netlist
# and parasitics, as a top level reads them. The router's session clocks the
# registers behind a clock gate whose test enable is held at 1, and a plain
# timer does not, so in mode shift the router took a gated register as the
# reference of the port delays, which the plain timer then found unclocked.

if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {}
}
source [file join [file dirname [file normalize [info script]]] settings.tcl]

set corner      [env_or VIEW_CORNER SS]
set mode        [env_or VIEW_MODE   func]
set views_dir   [env_or VIEWS_DIR   $repo_dir/build/views]

foreach lib [lmap lib $slow_libs {string map [list _SS_ _${corner}_] $lib}] {
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
}

read_verilog $views_dir/$design_name.v
link_design $design_name
read_spef $views_dir/${design_name}_$corner.spef

set ::clock_tree_built 1
read_sdc $constraints_dir/$mode.sdc
write_sdc -digits 4 $views_dir/${design_name}_${mode}_$corner.sdc
