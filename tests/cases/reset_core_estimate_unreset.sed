# reset_core_estimate_unreset.sed   bad input of the reset_core run, release 1.1
# Applied with sed -E to a copy of rtl/bam_bwmgr.sv: TUN0_BW_EST keeps its value
# through a core reset until the first recomputation completes.
/^      bw_est0       <= '0;$/d
