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

# Columns (section 20.2): the west strip, the bank channel of each tunnel,
# and the least room left east of the banks for tunnel 1's re-pacer and link
# FIFO
set ingress_share   0.185
set bank_channel    13.0
set east_strip_min  35.0

# Trunk stops on the centre line (section 20.4). The line crosses tunnel 0's
# banks between x = 32 and 79 um and tunnel 1's between 81 and 128 um, so the
# stops east of the manager stand in the two bank channels, and each tunnel
# gate hangs from the stop in its own channel.
set trunk_stops {
  root     {}      4.0
  west     root   20.0
  manager  west   25.0
  middle   west   55.6
  tunnel   middle 104.2
}
set clock_taps {
  ingress  {west     20.0}
  manager  {manager  25.0}
  ungated  {west     22.0}
  tunnel0  {middle   55.6}
  tunnel1  {tunnel  104.2}
}

# The bank gates come from the RTL, one for each macro, with the drive and
# threshold voltage of release 1.3's.
set bank_gate_cell  ICGx8DC_ASAP7_75t_L
