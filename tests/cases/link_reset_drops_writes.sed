# link_reset_drops_writes.sed   bad input of the link_first_access run
# Applied with sed -E to a copy of release 1.0's rtl/bam_buffer.sv: beats that
# arrive while a link reset stops the re-pacer are not written to the banks.
s/^(      write_(valid_q|even   |odd    ) <= write_valid)([ ;])/\1 \& read_enable\3/
