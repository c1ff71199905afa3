# reset_ahb_enable_cleared.sed   bad input of the reset_ahb run
# Applied with sed -E to a copy of rtl/bam_regs.sv: while the AHB link is down,
# IRQ_ENABLE is cleared and no register write is done.
s/^    end else if \(register_write\) begin$/    end else if (~link_up) begin\n      irq_enable <= '0;\n    end else if (register_write) begin/
