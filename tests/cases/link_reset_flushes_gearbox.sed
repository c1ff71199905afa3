# link_reset_flushes_gearbox.sed   bad input of the link-reset loss bound
# Applied with sed -E to a copy of release 1.0's rtl/bam_repacer.sv: a link reset
# empties the gearbox, so the words held there are lost with those of the link
# FIFO.
/^      commit_word <= '0;$/a\
    end else if (link_reset) begin\
      slot_valid  <= '0;\
      take_slot   <= 1'b0;\
      commit_word <= '0;
