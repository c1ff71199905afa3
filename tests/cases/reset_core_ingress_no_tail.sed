# reset_core_ingress_no_tail.sed   bad input of the reset_core run, release 1.0
# Applied with sed -E to a copy of rtl/bam_clock_ctrl.sv: the ingress gate is
# held open by the core reset alone, without the edge after it.
s/^  assign ingress_enable = core_reset_term \|/  assign ingress_enable = reset |/
