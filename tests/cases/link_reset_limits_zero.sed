# link_reset_limits_zero.sed   bad input of the link_first_access run
# Applied with sed -E to a copy of release 1.0's rtl/dp_bam.sv: while a link is in
# reset, TUNn_LIMITS shows a pacing limit of 0, and the re-pacer keeps its own.
s/^(    \.pace_in_use([01])           )\(pace_in_use\[[01]\]\),/\1(link_reset[\2] ? 7'd0 : pace_in_use[\2]),/
