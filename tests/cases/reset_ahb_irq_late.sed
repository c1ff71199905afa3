# reset_ahb_irq_late.sed   bad input of the reset_ahb run
# Applied with sed -E to a copy of rtl/bam_ahb.sv: ahb_irq is held at 0 after
# hresetn until the link has opened again.
s/^      ahb_irq <= irq_seen;$/      ahb_irq <= irq_seen \& link_open;/
