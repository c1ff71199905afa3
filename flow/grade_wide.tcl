# ----------------------------------------------------------------------------
# grade_wide.tcl   layout settings of the wide-memory derivative
# ----------------------------------------------------------------------------

# The derivative holds each bank in one fakeram_256x128 and runs core_clk at
# 1.0 ns in release 1.3's outline and pins (dp_bam block specification,
# section 20). Only the settings below differ from release 1.0's.

# Every signal pin where release 1.3's abstract has it. The make include
# gives the abstract's path; the floorplan stops without one.
set pins_from_abstract 1

# Macros
set macro_master    fakeram_256x128
set macro_lefs      [list $platform_dir/lef/fakeram_256x128.lef]
set macro_libs      [list $lib_dir/fakeram_256x128.lib]
set macro_script    macros_wide.tcl

# Columns (section 20.2): the west strip, which keeps tunnel 0's even macro
# clear of the AHB pins on the north edge, the bank channel of each tunnel,
# and the least room left east of the banks for tunnel 1's re-pacer and link
# FIFO
set ingress_share   0.27
set bank_channel    13.0
set east_strip_min  28.0

# Trunk stops on the centre line (section 20.4). The line crosses tunnel 0's
# banks between x = 46 and 93 um and tunnel 1's between 95 and 142 um, so the
# stops east of the manager stand in the two bank channels, and each tunnel
# gate hangs from the stop in its own channel.
set trunk_stops {
  root     {}      4.0
  west     root   20.0
  manager  west   25.0
  middle   west   69.9
  tunnel   middle 118.5
}
set clock_taps {
  ingress  {west     20.0}
  manager  {manager  25.0}
  ungated  {west     22.0}
  tunnel0  {middle   69.9}
  tunnel1  {tunnel  118.5}
}

# The bank gates come from the RTL, one for each macro, with the drive and
# threshold voltage of release 1.3's.
set bank_gate_cell  ICGx8DC_ASAP7_75t_L

# dp0_clk's pin stands 79 um from the centre of its tree in the north band,
# where release 1.3's stood 20 um from it. Each other clock's port therefore
# drives one buffer at its pin (section 20.8).
set clock_port_buffer BUFx12f_ASAP7_75t_L
