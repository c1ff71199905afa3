# reset_ahb_open_unreset.sed   bad input of the reset_ahb run
# Applied with sed -E to a copy of rtl/bam_ahb.sv: link_open loses its reset, so a
# transfer after hresetn crosses before the link has cleared.
/^      link_open      <= 1'b0;$/d
