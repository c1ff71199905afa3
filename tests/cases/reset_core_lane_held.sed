# reset_core_lane_held.sed   bad input of the reset_core run
# Applied with sed -E to a copy of rtl/bam_clock_ctrl.sv: the previous lane sample
# holds during a core reset, so a change made in it is seen after the release.
s/^    lane_previous <= lane_input;$/    if (!reset) lane_previous <= lane_input;/
