# four_state_bank_enable_unreset.sed   bad input for make four-state, release 1.3
# Applied with sed -E to a copy of the patched rtl/bam_buffer.sv: occupancy
# loses its reset, so the bank gate enables stay unknown after the reset.
/^      occupancy     <= '0;/d
