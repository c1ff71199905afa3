# reset_core_sop_late.sed   bad input of the reset_core run
# Applied with sed -E to a copy of rtl/bam_ingress.sv: the input register's sop
# flag is held clear one edge longer than its valid flag after a core reset, so
# a header on edge 3 after core_rst_n rises is taken as a beat without sop.
s/^  logic \[127:0\] input_data;$/  logic [127:0] input_data;\n  logic         reset_late;\n\n  always_ff @(posedge clk) begin\n    reset_late <= reset;\n  end/
s/^    input_sop <= sw_rx_sop;$/    input_sop <= sw_rx_sop \& ~reset_late;/
