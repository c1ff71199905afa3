# ----------------------------------------------------------------------------
# shift.sdc   scan shift mode constraints of dp_bam
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester runs every clock at the shift rate and in phase, so paths between
# them are timed as synchronous in this mode.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name dp0_clk  -period 10000 [get_ports dp0_clk]
create_clock -name dp1_clk  -period 10000 [get_ports dp1_clk]
create_clock -name hclk     -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 300.0 [all_clocks]
set_clock_uncertainty -hold    8.0 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Test mode bypasses the reset synchronisers and opens scan_out for the
# whole of the shift.
set_case_analysis 1 [get_ports scan_mode]

# scan_en is left free. A clock gate whose test enable is held at 1 passes no
# rising edge in the timer, and the flops behind every gate would go untimed.
# Shift paths are timed through the scan inputs with scan_en switching.

source [file join [file dirname [info script]] common.sdc]

# ----------------------------------------------------------------------------
# Scan controls
# ----------------------------------------------------------------------------

set shift_budget [expr {0.4 * [get_property [get_clocks core_clk] period]}]
set_input_delay {*}$outside(core_clk) -max $shift_budget [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside(core_clk) -min 0             [get_ports {scan_en scan_mode}]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# The tester holds the functional ports and the resets still through the
# shift, so the specification gives them no budget in this mode. Each is
# bounded to one shift period and has no hold check. The resets reach every
# flop here, because test mode bypasses their synchronisers.
set held_inputs  [get_ports {core_rst_n dp0_rst_n dp1_rst_n hresetn sw_rx_* la_* ahb_*} -filter "direction == input"]
set held_outputs [get_ports {sw_crd_* dp0_tx_* dp1_tx_* ahb_*} -filter "direction == output"]
set_max_delay 10000 -ignore_clock_latency -from $held_inputs
set_false_path -hold                      -from $held_inputs
set_max_delay 10000 -ignore_clock_latency -to   $held_outputs
set_false_path -hold                      -to   $held_outputs

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains 0 to 6 shift on core_clk, 7 on dp0_clk, 8 on dp1_clk and 9 on hclk.
set chain 0
foreach clock {core_clk core_clk core_clk core_clk core_clk core_clk core_clk dp0_clk dp1_clk hclk} {
    set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
    set_input_delay  {*}$outside($clock) -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$outside($clock) -min 0       [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside($clock) -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside($clock) -min 0       [get_ports "scan_out\[$chain\]"]
    incr chain
}

# ----------------------------------------------------------------------------
# Crossings between clocks
# ----------------------------------------------------------------------------

# Each chain holds the flops of one clock, and with scan_en at 1 no flop takes
# its functional input, so no shift path crosses between clocks. The timer
# still checks the functional crossings through the flops' data pins, and these
# get no hold check in this mode, as in mode func. Their setup stays timed.
foreach launch {core_clk dp0_clk dp1_clk hclk} {
    foreach capture {core_clk dp0_clk dp1_clk hclk} {
        if {$launch ne $capture} {
            set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
        }
    }
}
