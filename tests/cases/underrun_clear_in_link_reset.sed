# underrun_clear_in_link_reset.sed   bad input of the reset_link run
# Applied with sed -E to a copy of release 1.0's rtl/bam_repacer.sv: a W1C clear
# of UNDERRUNn is answered but dropped while the link reset stops the re-pacer.
s/^(      end else if \(clear_taken)\) begin/\1 \&\& !link_reset) begin/
