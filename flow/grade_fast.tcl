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
# tree is built anew, so each is read again from the grade's first routed
# clock report (section 19.3). The ingress gate's branch is new.
set insertion_offsets {
  ingress      9
  manager      8
  ungated     12
  tunnel      14
  sram        13
  clock        7
  ingress_gate 2
}
