.. ---------------------------------------------------------------------------
.. r03_first_pass.rst   first full pass to GDS and sign-off
.. ---------------------------------------------------------------------------

=======================================
Runs 3 to 6: first full pass and freeze
=======================================

The RTL of commit 346f8a3 (DEPTH 32) went through synthesis, floorplan, scan
swap, placement, chain stitching, the core_clk trunk with its four regional
gates, the trees below them, timing repair, routing, fill and the GDS merge,
all at 8 threads. The whole sign-off then ran in modes func and shift at SS, TT
and FF. The block is one flat level, so sign-off's timing is its flat timing.

Run 3 (commit 25c1bf4, with the make signoff target not yet committed) failed
three checks, and the scan shift of the routed netlist failed to trace::

    FAIL  structure    unread_input: 21 unread inputs not listed under [[allow]]
    FAIL  crossings    unlisted/func: 4741 crossings with no [[crossing]] entry
    FAIL  electrical   port_buffers: 1 ports meet logic with no buffer or pad
                       between: core_rst_n
    chain 4  broken: passes through NAND2x1_ASAP7_75t_R remap3500 pin Y

The causes and fixes were these.

- The unread inputs are ahb_htrans[0] and ahb_hwdata[31:12], which the
  register map does not need, since the widest writable field is 12 bits and
  SEQ is handled like NONSEQ. They are listed with that reason.
- The crossings were not yet listed. Each now has its scheme: reset for the
  four resets, synchroniser for the link FIFO Gray pointers and the AHB toggle
  handshake, qualified for the FIFO words and the held AHB command and answer.
- Post-tree timing repair removed the buffer that placement had put on
  core_rst_n. The clock-tree stage now keeps each input's single port buffer
  fixed through repair.
- Timing repair rebuilt chain 4's scan_mode output gate as a NAND with an
  inverter. The chain tracer accepts that form and counts the inversion, and
  the shift simulation then passed on all ten chains.

Run 4 (commit fe84c26 with these fixes not yet committed) failed crossings
alone. The entry for hresetn named no target and so made hresetn asynchronous
at its own hclk registers. Restricted to the core_clk copy, it passed. Run 5
(commit 23a5e8a) gave SIGNOFF PASS. Run 6 (commit 2069ea2) is make signoff
with the outline fixed at freeze, which rebuilt the same layout and gave the
same figures. Run 8 (commit a9770d6) was make signoff in a fresh clone with an
empty build folder, at 8 threads: SIGNOFF PASS, every own check passed, and
runs/signoff.csv came out identical to run 6's, in 11 minutes 44 seconds.

The router's own timing on the routed database of runs 5 and 6 is below, at
SS in mode func unless a scene is named, in ps.

==============================  =======
figure                          value
==============================  =======
setup WNS, placement            +111.2
setup WNS after the tree        +66.5
setup WNS, global route         +66.0
setup WNS, after repair         +143.6
setup WNS, extracted            +150.5
hold WNS, extracted, FF         +10.0
hold buffers at the tree        914
router and antenna violations   0
==============================  =======

Hold at FF was met on all 600 SRAM input pins after the tree, on estimated
wires, the worst by 13.2 ps. The project's clock report (extracted wires, SS)
gives the figures below, in ps.

=====================================  ===================  ==========
target                                 measured             limit
=====================================  ===================  ==========
core_clk insertion, flops              296.4 to 311.5       280 to 350
core_clk insertion, SRAM clock pins    286.1 to 291.0       280 to 350
core_clk insertion, SRAM input regs    299.0 to 331.9       280 to 350
insertion to regional gates            48.6 to 97.2         150
skew core_clk, dp0_clk, dp1_clk, hclk  45.9, 2.0, 2.8, 1.1  80
core_clk flops behind a gate           99.76%               85%
SLVT share of cells                    2.49%                35%
=====================================  ===================  ==========

What was not checked: the SRAM model has typical timing only, so sign-off
marks every path that touches fakeram_256x64 as an estimate, and the macro's
power and IR drop rest on the 1.2 mW per macro of the requirements. DRC ran on
47 of the die's 234 windows, as the sign-off command samples them.
