# ----------------------------------------------------------------------------
# common.sdc   drivers, loads, derates and clock arrival
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk dp0_clk dp1_clk hclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it carries twice the derate of the
# cells. Its setup and hold times grow by the same 10%, which takes the hold
# time of its inputs from 50 to 55 ps.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x*]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram_256x*]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------

foreach clock {core_clk dp0_clk dp1_clk hclk} {
    set outside($clock) [at_mean_arrival $clock]
}
