# reset_ahb_refuse_unsettled.sed   bad input of the reset_ahb run
# Applied with sed -E to a copy of rtl/bam_ahb.sv: a transfer taken before the link
# opens is answered ERROR until the settle window has seen the link down.
s/^          if \(transfer_taken & transfer_legal\) begin$/          if (transfer_taken \& transfer_legal \& (link_open | link_down)) begin/
