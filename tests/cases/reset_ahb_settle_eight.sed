# reset_ahb_settle_eight.sed   bad input of the reset_ahb run
# Applied with sed -E to a copy of rtl/bam_ahb.sv: the link-down settle window
# grows from 5 to 8 hclk edges.
s/SETTLE_EDGES = 5;/SETTLE_EDGES = 8;/
