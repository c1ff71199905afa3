# reset_ahb_staged_waiting.sed   bad input of the reset_ahb run
# Applied with sed -E to a copy of rtl/bam_ahb.sv: a transfer waiting for the link
# to open stays staged through a second hresetn and crosses after its release.
s/^      bus_state      <= BUS_IDLE;$/      bus_state      <= (bus_state == BUS_STAGED \&\& !link_open) ? BUS_STAGED : BUS_IDLE;/
