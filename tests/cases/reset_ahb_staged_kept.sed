# reset_ahb_staged_kept.sed   bad input of the reset_ahb run
# Applied with sed -E to a copy of rtl/bam_ahb.sv: a transfer staged when hresetn
# asserts stays staged through the reset and crosses after the release.
s/^      bus_state      <= BUS_IDLE;$/      bus_state      <= (bus_state == BUS_STAGED) ? BUS_STAGED : BUS_IDLE;/
