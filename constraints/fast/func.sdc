# ----------------------------------------------------------------------------
# func.sdc   functional mode of the 1.2 GHz grade
# ----------------------------------------------------------------------------

set core_period            833.0
set core_setup_uncertainty  25.0

source [file join [file dirname [file dirname [file normalize [info script]]]] func.sdc]

# ----------------------------------------------------------------------------
# Planned arrivals before the clock tree
# ----------------------------------------------------------------------------

# With ideal clocks the switch port's path to the ingress gate would show about
# 313 ps where the tree leaves it 93 ps. Until the tree exists, the flops get
# their planned 315 ps and each gate its planned arrival less 5% OCV and less
# the 27.9 ps by which the launching register arrives late, so that a gate's
# slack here is its planned slack. A latency on a gate's clock pin reaches
# its gated flops too, so each gate's output gets the flops' latency back. The
# propagated clocks replace all of it, from the start of the tree stage on
# (clock_tree_building), since the tree is balanced on measured arrivals.
if {(![info exists ::clock_tree_built] || !$::clock_tree_built)
    && (![info exists ::clock_tree_building] || !$::clock_tree_building)} {
  set flop_arrival 315.0
  set launch_late   27.9
  set_clock_latency $flop_arrival [get_clocks core_clk]
  foreach {gate arrival} {ingress 130.0 manager 73.0 tunnel0 97.0 tunnel1 97.0} {
    set_clock_latency [expr {0.95 * $arrival - $launch_late}] [get_pins u_clock_ctrl.u_${gate}_gate.u_icg/CLK]
    set_clock_latency $flop_arrival [get_pins u_clock_ctrl.u_${gate}_gate.u_icg/GCLK]
  }
  set_clock_latency [expr {0.95 * 245.0 - $launch_late}] [get_pins {*.u_even_gate.u_icg/CLK *.u_odd_gate.u_icg/CLK}]
  set_clock_latency $flop_arrival [get_pins {*.u_even_gate.u_icg/GCLK *.u_odd_gate.u_icg/GCLK}]
}
