# link_occupancy_in_reset.sed   bad input of the reset_link run
# Applied with sed -E to a copy of release 1.0's rtl/dp_bam.sv: TUNn_CREDITS
# shows the buffer occupancy 256 too high while the link is in reset.
s/^(    \.occupancy([01])             \()occupancy\[[01]\]\)/\1link_reset[\2] ? occupancy[\2] + 10'd256 : occupancy[\2])/
