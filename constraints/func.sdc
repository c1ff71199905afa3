# ----------------------------------------------------------------------------
# func.sdc   functional mode constraints of dp_bam
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The 1.2 GHz grade sets its core period and setup uncertainty (3% of the
# period) before it reads this file. Every bound of one core period below
# follows them.
if {![info exists core_period]} {
  set core_period            1000.0
  set core_setup_uncertainty   30.0
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name dp0_clk  -period 2469 [get_ports dp0_clk]
create_clock -name dp1_clk  -period 2469 [get_ports dp1_clk]
create_clock -name hclk     -period 4000 [get_ports hclk]

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup  74.1 [get_clocks {dp0_clk dp1_clk}]
set_clock_uncertainty -setup 120.0 [get_clocks hclk]
set_clock_uncertainty -hold    8.0 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Scan shift and test mode are off in functional operation, so the reset
# synchronisers drive the resets and scan_out stays at 0.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source [file join [file dirname [info script]] common.sdc]

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

# switch port and credit return, west
set_input_delay  {*}$outside(core_clk) -max 450 [get_ports sw_rx_*]
set_input_delay  {*}$outside(core_clk) -min   0 [get_ports sw_rx_*]
set_output_delay {*}$outside(core_clk) -max 450 [get_ports sw_crd_*]
set_output_delay {*}$outside(core_clk) -min   0 [get_ports sw_crd_*]

# lane-adapter state, west
set_input_delay  {*}$outside(core_clk) -max 550 [get_ports la_*]
set_input_delay  {*}$outside(core_clk) -min   0 [get_ports la_*]

# ----------------------------------------------------------------------------
# dp0_clk and dp1_clk
# ----------------------------------------------------------------------------

# DP OUT streams, east
set_output_delay {*}$outside(dp0_clk) -max 990 [get_ports dp0_tx_*]
set_output_delay {*}$outside(dp0_clk) -min   0 [get_ports dp0_tx_*]
set_output_delay {*}$outside(dp1_clk) -max 990 [get_ports dp1_tx_*]
set_output_delay {*}$outside(dp1_clk) -min   0 [get_ports dp1_tx_*]

# ----------------------------------------------------------------------------
# hclk
# ----------------------------------------------------------------------------

# AHB-Lite registers, north
set_input_delay  {*}$outside(hclk) -max 1800 [get_ports {ahb_* hresetn} -filter "direction == input"]
set_input_delay  {*}$outside(hclk) -min    0 [get_ports {ahb_* hresetn} -filter "direction == input"]
set_output_delay {*}$outside(hclk) -max 1800 [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$outside(hclk) -min    0 [get_ports ahb_* -filter "direction == output"]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# scan_in reaches only scan inputs, which scan_en = 0 deselects in this mode,
# and the specification budgets it in mode shift alone. It is bounded to one
# core period with no hold check. scan_out is held at 0 by scan_mode.
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold                     -from [get_ports scan_in*]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# The three resets have no clock and reach only reset synchronisers and the
# two-flop core copies of dp0_rst_n and dp1_rst_n. Each gets one core period
# to cross the block, and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n dp0_rst_n dp1_rst_n}]
set_false_path -hold                     -from [get_ports {core_rst_n dp0_rst_n dp1_rst_n}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Write pointers in Gray code, and the FIFO words that they release to the
# output registers. One core period keeps a pointer within one increment.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {dp0_clk dp1_clk}]
set_false_path -hold                     -from [get_clocks core_clk] -to [get_clocks {dp0_clk dp1_clk}]

# Read pointers in Gray code, bounded like the write pointers.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {dp0_clk dp1_clk}] -to [get_clocks core_clk]
set_false_path -hold                     -from [get_clocks {dp0_clk dp1_clk}] -to [get_clocks core_clk]

# Register acknowledge toggle, the read data held under it, the interrupt
# level and the core reset state, all into synchronisers or registers that a
# synchronised toggle enables.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold                     -from [get_clocks core_clk] -to [get_clocks hclk]

# Register request toggle and the address and write data held under it.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold                     -from [get_clocks hclk] -to [get_clocks core_clk]

# The core copy of hresetn starts after its AHB budget of 1800 ps and then
# gets one core period to its synchroniser.
set_max_delay [expr {1800.0 + $core_period}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks core_clk]
