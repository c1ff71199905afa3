# reset_ahb_clear_locked.sed   bad input of the reset_ahb run
# Applied with sed -E to a copy of rtl/bam_regs.sv: once hresetn has cut an access
# in progress, IRQ_STATUS writes clear nothing until the next core reset.
s/^  assign status_write = register_write & \(command_address == 10'\(IRQ_STATUS\)\);$/  logic clear_locked;\n\n  always_ff @(posedge clk) begin\n    if (reset) begin\n      clear_locked <= 1'b0;\n    end else if (access_busy \& ~link_up) begin\n      clear_locked <= 1'b1;\n    end\n  end\n\n  assign status_write = register_write \& (command_address == 10'(IRQ_STATUS)) \& ~clear_locked;/
