# link_credits_in_reset.sed   bad input of the reset_link run
# Applied with sed -E to a copy of release 1.0's rtl/dp_bam.sv: TUNn_CREDITS
# shows the buffer occupancy in place of O while the link is in reset.
s/^(    \.outstanding([01])           \()outstanding[01]\)/\1link_reset[\2] ? occupancy[\2] : outstanding\2)/
