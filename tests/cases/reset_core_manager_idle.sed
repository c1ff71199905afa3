# reset_core_manager_idle.sed   bad input of the reset_core run
# Applied with sed -E to a copy of rtl/bam_bwmgr.sv: the core reset leaves the
# manager idle, so no recomputation takes the lane state present at its end.
116s/phase      <= PREPARE;/phase      <= IDLE;/
