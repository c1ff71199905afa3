# link_reset_clears_pacing.sed   bad input of the link_first_access and reset_link runs
# Applied with sed -E to a copy of release 1.0's rtl/bam_repacer.sv: a link reset
# sets the pacing limit in use to 0, where it stays until the next new limit.
s/^(  assign next_pace       = .*: )pace_in_use;/\1(link_reset ? 7'd0 : pace_in_use);/
