# link_reset_counts_underruns.sed   bad input of the reset_link run
# Applied with sed -E to a copy of release 1.0's rtl/bam_repacer.sv: every core
# cycle of a link reset counts as an underrun.
s/^(      underrun_seen  <= load_underrun);/\1 | link_reset;/
