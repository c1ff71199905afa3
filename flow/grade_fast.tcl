# ----------------------------------------------------------------------------
# grade_fast.tcl   layout settings of the 1.2 GHz grade
# ----------------------------------------------------------------------------

# The grade runs core_clk at 833 ps on release 1.3's RTL, outline, pins and
# macro rows (dp_bam block specification, section 19). Only the settings
# below differ from release 1.0's; the outline stays fixed by value above.

# Every signal pin where release 1.3's abstract has it (section 19.7). The
# make include gives the abstract's path.
if {$pin_abstract eq ""} {
  error "grade fast: PIN_ABSTRACT names no abstract of release 1.3"
}

# The ingress gate at 130 ps nominal at SS on a branch of its own that splits
# from the trunk's west stop, ahead of the manager tap, so that the switch
# port's path to its enable closes at 833 ps (section 19.3). The other gates
# stay where release 1.3 has them.
set planned_gate_insertion {ingress 130}

# The bank gates come from the RTL at the wrapper's drive. They get the drive
# that release 1.3's stage chose for all four, with the clock cells'
# threshold voltage (sections 18.7 and 19.3).
set bank_gate_cell ICGx8DC_ASAP7_75t_L

# Offsets of the estimate from sign-off's routed reading by branch, ps. The
# tree is built anew, so each was read again from the grade's first routed
# clock report (run 28, section 19.3): the mean insertion at SS on estimated
# wires (the tree stage's latency report) less the routed mean.
#
#   branch        estimate  routed  read   used
#   ingress          322.3   309.3  13.0      9
#   manager          322.6   316.5   6.1      8
#   ungated          329.2   320.8   8.4     12
#   tunnel0          327.5   313.9  13.6     14
#   tunnel1          330.5   317.7  12.8     14
#   SRAM, tunnel 0   315.3   300.8  14.5     13
#   SRAM, tunnel 1   316.7   302.2  14.5     13
#   dp0_clk          325.8   319.6   6.2      7
#   dp1_clk          323.8   317.2   6.6      7
#   hclk             327.5   325.1   2.4      7
#   ingress gate     128.8   123.9   4.9      2
#
# Run 29 built the tree with the offsets read. They raise the targets of the
# ingress, SRAM and ungated branches by 2 to 4 ps, where a pad moves a branch
# by about 20 ps and a branch is padded while it lies over 4 ps short: the
# ungated branch and both even banks took one more pad each and came out
# 11.5 ps and up to 18 ps later, the even banks after their flops, and the
# skew of core_clk rose from 21.9 to 33.8 ps. The ingress gate kept its
# three pads, since a fourth would pass 130 ps by about 20 ps. The offsets
# used therefore stay release 1.0's, with 2 ps for the ingress gate, which
# put every branch 18 ps or more inside the window in run 28.
set insertion_offsets {
  ingress      9
  manager      8
  ungated     12
  tunnel      14
  sram        13
  clock        7
  ingress_gate 2
}
