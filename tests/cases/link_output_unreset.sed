# link_output_unreset.sed   bad input of the reset_link and link_first_access runs
# Applied with sed -E to a copy of release 1.0's rtl/bam_link_fifo.sv: the link
# reset no longer clears dpN_tx_data and dpN_tx_k, which keep the last word.
s/^(      )\{tx_k, tx_data\} <= '0;/\1{tx_k, tx_data} <= {tx_k, tx_data};/
