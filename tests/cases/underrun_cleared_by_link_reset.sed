# underrun_cleared_by_link_reset.sed   bad input of the reset_link run
# Applied with sed -E to a copy of release 1.0's rtl/bam_repacer.sv: a link reset
# clears UNDERRUNn without a W1C write.
s/^(      end else if \(clear_taken)\) begin/\1 || link_reset) begin/
