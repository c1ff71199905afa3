# ----------------------------------------------------------------------------
# views.tcl   hand-off views of the routed block
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set corner      [env_or VIEW_CORNER SS]
set views_dir   [env_or VIEWS_DIR   $repo_dir/build/views]
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------

# A session loads exactly one corner. With several loaded, write_timing_model
# can give the fast view the slow clock-to-output, which hides hold at the top.
foreach lib [lmap lib $slow_libs {string map [list _SS_ _${corner}_] $lib}] {
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
}

read_db $results_dir/$design_name.final.odb
set ::clock_tree_built 1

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

# The platform's rules hold one RC model, so every corner is extracted with it.
set spef_file $views_dir/${design_name}_$corner.spef
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
read_spef $spef_file

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

if {$corner eq "SS"} {
  write_abstract_lef $views_dir/$design_name.lef.shapes
  write_verilog -remove_cells [concat $tap_master $fill_cells] $views_dir/$design_name.v

  # The writer's bloat options act on every layer alike and would cover the
  # M9 supply pins, so the shapes are written as drawn and the obstructions
  # rewritten: the whole die on M1 to M7 and the implants, the M8 mesh
  # straps as drawn, and nothing on M9.
  set die [[ord::get_db_block] getDieArea]
  set die_rect "     RECT  [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    ord::dbu_to_microns $value
  }] ;"
  set channel [open $views_dir/$design_name.lef.shapes]
  set lines {}
  set layer ""
  foreach line [split [read -nonewline $channel] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set layer OBS
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set layer ""
    }
    if {$layer ne "" && [regexp {^\s*LAYER (\S+)} $line -> layer] && $layer ni {M8 M9}} {
      lappend lines $line $die_rect
    } elseif {$layer in {"" OBS M8}} {
      lappend lines $line
    }
  }
  close $channel
  set channel [open $views_dir/$design_name.lef w]
  puts $channel [join $lines \n]
  close $channel
  file delete $views_dir/$design_name.lef.shapes
}

# ----------------------------------------------------------------------------
# Timing model, functional mode
# ----------------------------------------------------------------------------

# The model is written without the SDC's driving cells, because
# write_timing_model can count the clock port's driver into every arc, and
# the top then adds its own driver to that.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $constraints_dir/func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
  $views_dir/${design_name}_$corner.lib
