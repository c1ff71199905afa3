# ----------------------------------------------------------------------------
# scenes.tcl   both modes at the slow and fast corners
# ----------------------------------------------------------------------------

# Scan shift runs every clock in phase and times the crossings between them
# for hold, which the functional mode leaves out. Both modes are therefore
# timed from the clock tree on, so that hold repair covers the two.

proc read_libraries {} {
  foreach lib [concat $::slow_libs $::fast_libs $::macro_libs] {
    read_liberty $lib
  }
}

proc read_modes {} {
  read_sdc -mode func  $::sdc_file
  read_sdc -mode shift [file join [file dirname $::sdc_file] shift.sdc]

  # The SRAM input wires read hold up to 10 ps better on estimated and
  # global-route wires than once extracted, where the macro's 55 ps hold
  # leaves least room, so the flow repairs them against a larger
  # uncertainty. Sign-off keeps the constraints' 8 ps.
  set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name == $::macro_master" *] -filter "name == clk"]
  foreach mode {shift func} {
    set_mode $mode
    set_clock_uncertainty -hold $::sram_hold_uncertainty $sram_clocks
  }
  unset_case_analysis [get_ports scan_en]
}

proc define_scenes {} {
  define_scene slow       -mode func  -liberty [concat $::slow_libs $::macro_libs]
  define_scene fast       -mode func  -liberty [concat $::fast_libs $::macro_libs]
  define_scene shift_slow -mode shift -liberty [concat $::slow_libs $::macro_libs]
  define_scene shift_fast -mode shift -liberty [concat $::fast_libs $::macro_libs]
  set_scene slow
}

proc hold_worst {} {
  set worst {}
  foreach scene {slow fast shift_slow shift_fast} {
    set slack [worst_slack -min -scene $scene]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
