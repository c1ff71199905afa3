# reset_ahb_irq_first_edge.sed   bad input of the reset_ahb run
# Applied with sed -E to a copy of rtl/bam_ahb.sv: hresetn clears ahb_irq only on
# its first edge, and from the second edge ahb_irq follows the interrupt again.
s/^      ahb_irq <= 1'b0;$/      ahb_irq <= irq_seen \& ~ahb_link_ready;/
