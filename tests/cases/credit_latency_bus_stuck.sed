# credit_latency_bus_stuck.sed   bad input for make credit-latency
# Applied with sed -E to a copy of rtl/bam_ahb.sv: a transfer never leaves the
# crossing state, so ahb_hreadyout stays low and the sequence never ends.
s/^(  assign request_done = ).*/\11'b0;/
