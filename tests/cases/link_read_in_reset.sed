# link_read_in_reset.sed   bad input of the link_first_access run
# Applied with sed -E to a copy of release 1.0's rtl/bam_buffer.sv: SRAM reads
# go on while a link reset stops the re-pacer, so their credits are returned.
s/^(  assign read_go       = )read_enable & /\1/
