# reset_core_input_in_reset.sed   bad input of the reset_core run
# Applied with sed -E to a copy of rtl/bam_ingress.sv: the input register takes
# sw_rx_valid during the internal reset.
s/^      input_valid <= 1'b0;$/      input_valid <= sw_rx_valid;/
