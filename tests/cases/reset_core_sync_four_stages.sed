# reset_core_sync_four_stages.sed   bad input of the reset_core run
# Applied with sed -E to a copy of rtl/bam_reset_sync.sv: two more stages, so the
# internal reset still holds on edge 4 after core_rst_n rises.
s/^  logic second_stage;$/  logic second_stage;\n  logic third_stage;\n  logic fourth_stage;/
s/^      second_stage <= 1'b0;$/      second_stage <= 1'b0;\n      third_stage  <= 1'b0;\n      fourth_stage <= 1'b0;/
s/^      second_stage <= first_stage;$/      second_stage <= first_stage;\n      third_stage  <= second_stage;\n      fourth_stage <= third_stage;/
s/: second_stage;$/: fourth_stage;/
