# ----------------------------------------------------------------------------
# grade_compact.tcl   layout settings of the compact derivative
# ----------------------------------------------------------------------------

# Release 1.6's design in an outline of its own at 65% starting utilization
# (dp_bam block specification, section 21). Only the settings below differ
# from release 1.6's.
source $flow_dir/grade_wide.tcl
unset pins_from_abstract

# Outline at 65% as the trial's floorplan computed it from the synthesis,
# frozen by value (section 21.1)
set frozen_core     {153.900 110.160}
set utilization     0.65

# Pins at release 1.6's fraction of each edge, in its order on each edge
set pins_scaled_from_abstract 1

# Both pairs stand in the middle of the core's height, so that the AHB pins
# on the north edge and the scan pins on the south have rows under them.
set bank_rows       centred
set ingress_share   0.0877
set east_strip_min  40.0

# Trunk stops on the centre line, die x: root, west and manager in the west
# strip, then one stop in each tunnel's channel (section 21.5)
set trunk_stops {
  root     {}      4.0
  west     root    9.0
  manager  west   11.0
  middle   west   37.8
  tunnel   middle  86.4
}
set clock_taps {
  ingress  {west     9.0}
  manager  {manager 11.0}
  ungated  {west    10.0}
  tunnel0  {middle  37.8}
  tunnel1  {tunnel  86.4}
}
