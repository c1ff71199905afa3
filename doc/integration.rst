..
   ----------------------------------------------------------------------------
   integration.rst   dp_bam integration notes
   ----------------------------------------------------------------------------

========================
dp_bam integration notes
========================

dp_bam is placed once in a USB4 dock router. The switch and the lane adapter
connect on its west edge, the two DP OUT adapters on its east edge and the AHB
fabric on its north edge. It is one flat hard block on ASAP7, 171.234 x 123.120
um, with signals on M1 to M7 and its supply on M8 and M9. The ports and
registers are specified in dp_bam interface. These notes describe release 1.3,
and section 15 what release 1.8 changes.
Their figures come from run 21, the whole sign-off run from a clean checkout,
which built release 1.0, the release 1.1 ECO on its routed design and the
release 1.3 bank clock gates on that. Release 1.2 (tag v1.2) is not carried
forward. Release 1.4 changes the testbench alone. Its sign-off run from a clean
checkout (run 23) rebuilt the same layouts, with byte-equal DEF files, and
gave the same figures, so the views and these notes hold for it unchanged.
Release 1.4.1 also changes the testbench alone, and run 26 again rebuilt the
same layouts with the same figures.

Release 1.3 changes no function. Each tunnel's two SRAM banks get a clock gate
of their own behind the tunnel's regional gate, enabled by the bank's chip
enable, so that a macro is clocked only on the edges at which it is accessed.
The gates take the place of the SRAM branch buffers of release 1.1. The ports,
their pins and order, the outline, the abstract, the placement of every other
cell and the clock tree ahead of the gates are release 1.1's. For chip
integration the figures listed below move, each with release 1.1's figure
from the same run.

- The SRAM clock pins are at 302.4 to 308.8 ps at SS (release 1.1: 299.0 to
  306.1 ps), so the core_clk sinks span 302.4 to 322.4 ps (299.0 to 322.1 ps)
  and the core_clk skew is 20.0 ps (23.1 ps) (section 3).
- The port arcs of the SS and FF models moved by 0.21 ps at most, but the
  setup of scan_in[8], which is 2.5 ps larger at SS and 1.1 ps at FF: the net
  behind its input buffer now runs beside a rerouted enable net (section 4).
- The core_clk pin's own arcs in the models follow the changed tree. The
  shortest clock tree path of a falling edge is 10.1 ps shorter at SS (4.8 ps
  at FF), and the minimum low pulse at the pin is 152.0 ps at SS (137.6 ps),
  far inside the 500 ps low phase. The rising-edge paths, which the top
  balances to, moved by 0.7 ps at most.
- The power at TT falls from 42.47 mW to 26.81 mW, and the IR drop from 1.14%
  to 0.73% on VSS and from 0.95% to 0.65% on VDD (section 10).
- The block's worst internal setup slack at SS is +112.6 ps (+113.8 ps), which
  a top level does not see.

Release 1.1 differs from release 1.0 in one function, listed below with what it
changes at the ports. The ports, their pins and order, the outline, the
placement of every release 1.0 cell and the clock tree are unchanged, and so is
every figure below that the list does not name.

- A beat sent without credit while neither tunnel is enabled is now counted
  (dp_bam interface, section 2.1). Release 1.0 could lose it without a count.
- sw_rx_valid also reaches the ingress clock gate's enable, through one OR gate
  added beside the gate. Its setup margin at SS falls from 336.7 ps to 150.3 ps
  in the timing model (section 4), and it becomes the block's worst setup path
  (+113.8 ps in sign-off, against +166.3 ps in release 1.0).

--------
1 Views
--------

The Makefile builds the views listed below from the routed design of release
1.3 into build/bank/views. `make` builds them all, after the layout flow, the
release 1.1 ECO and the bank gates (`make route gds eco-gds bank-gds`), and
`make signoff` rebuilds the whole block from its RTL first. `make eco-views`
writes the same views of release 1.1 into build/eco/views, and `make views`
those of release 1.0 into build/views. None is committed. Release 1.2 is not
carried forward, and its views build only from its own checkout (tag v1.2).

==============================  ==================================================================
file                            content
==============================  ==================================================================
dp_bam.gds                      layout of the block, with the macros merged
dp_bam.lef                      abstract: pins, M1 to M7 obstructed over the die, the M8 mesh
                                straps as drawn and the M9 supply pins
dp_bam_SS.lib, _TT, _FF         timing model of mode func at each corner, from the extracted
                                routed design
dp_bam.v                        routed netlist with the scan chains stitched, without fill and
                                tap cells
dp_bam_SS.spef, _TT, _FF        parasitics extracted from the routed design
dp_bam_func_SS.sdc and 5 more   constraints of each mode at each corner, as read on that corner
dp_bam_clock_SS.rpt, _TT, _FF   insertion and skew by clock and region, gate insertion and the
                                setup slack of the gate enables
==============================  ==================================================================

Each timing model and each SDC is written in a session that loads only its own
corner, because with several corners loaded the fast view can take the slow
clock-to-output and hide hold misses at the top. The models are written without
the SDC's driving cells, so that a top level adds its own drivers. The SDC of a
corner fixes the port delays to the register nearest the mean clock arrival at
that corner, and it reads no file of the build machine.

`make check-views` reads the views back as a top level would use them. `make
signoff` runs it on the views of every release. Its result on the release 1.3
views in run 21 is listed below.

==============  =======================================================================  ======
view            what was checked                                                         result
==============  =======================================================================  ======
Liberty SS, FF  each port's setup, hold and clock-to-output against the block's own      pass
                timing on the netlist and SPEF, within 5 ps, and against the port
                budgets; the models' clock insertion against the clock report
abstract        size equal to the frozen die, every pin on its edge and layer, M1 to M7  pass
                obstructed over the die, no obstruction over the M9 supply pins
SDC             no sourced file, procedure or machine path; each mode and corner gives   pass
                the same worst slack and port slacks, within 1 ps, as the committed
                constraints
netlist         links with the kit's cells and the macro alone, no unresolved cell       pass
==============  =======================================================================  ======

Not checked: the TT model, a shift-mode model (none is written), the models'
pin capacitances and transition limits, the GDS beyond sign-off's DRC and LVS,
and pin access by a top-level router.

-------
2 Pins
-------

The pins are placed by edge and layer as listed below. Positions count in um
from the die's south-west corner, along the edge. The west and east pins are on
M4, the north and south pins on M5.

=====================================================  =====  =====  ===============
pins                                                   edge   layer  position
=====================================================  =====  =====  ===============
sw_rx_valid, sw_rx_sop, sw_rx_eop, sw_rx_data,         west   M4     y 34.2 to 96.1
sw_crd_valid, sw_crd_hopid, sw_crd_count
core_clk, core_rst_n                                   west   M4     y 65.1 to 65.2
la_gen, la_width, la_up                                west   M4     y 109.9 to 110.7
dp0_clk, dp0_rst_n, dp0_tx_data, dp0_tx_k,             east   M4     y 64.0 to 78.6
dp0_tx_valid
dp1_clk, dp1_rst_n, dp1_tx_data, dp1_tx_k,             east   M4     y 49.1 to 59.1
dp1_tx_valid
hclk, hresetn, ahb_*                                   north  M5     x 3.5 to 44.5
scan_en, scan_mode, scan_in, scan_out                  south  M5     x 3.5 to 44.5
VDD, VSS                                               top    M9     straps, x 7.7 to 160.5
=====================================================  =====  =====  ===============

---------
3 Clocks
---------

The block takes four clocks, listed below. In mode shift the tester drives all
four at 100 MHz and in phase.

========  ============  =============  ================  ==============================================
clock     source        frequency      pin               relation
========  ============  =============  ================  ==============================================
core_clk  router PLL    1.0 GHz        west, middle      synchronous to the switch and the lane adapter
dp0_clk   DP OUT 0 PHY  81 to 405 MHz  east, north half  asynchronous
dp1_clk   DP OUT 1 PHY  81 to 405 MHz  east, south half  asynchronous
hclk      AHB fabric    250 MHz        north, west part  asynchronous
========  ============  =============  ================  ==============================================

The switch and the lane adapter must be balanced to the block's core_clk
insertion delay. The insertion to balance against is listed below for each
corner, as the mean of the early and late arrival of the rising edge at the
core_clk flops, with the range over all core_clk flops and SRAM clock pins. The
targets (280 to 350 ps, skew at most 80 ps) are judged at SS. The TT and FF
figures are given for the top's own timing.

======  =========  ===============  ==============  ========  ========  ========  ========
corner  mean, ps   range, ps        gates, ps       skew, ps  dp0_clk   dp1_clk   hclk
======  =========  ===============  ==============  ========  ========  ========  ========
SS      316.2      302.4 to 322.4   48.7 to 97.2    20.0      320.3     315.9     325.7
TT      229.0      213.1 to 236.4   35.4 to 73.0    23.3      225.9     220.8     226.5
FF      180.1      163.7 to 188.1   28.2 to 59.4    24.4      171.8     166.2     169.1
======  =========  ===============  ==============  ========  ========  ========  ========

The other clocks are listed by their mean insertion. The link clocks come from
their PHYs at the link rate, and the block is timed at 405 MHz, the fastest
rate. The figures are those of release 1.3 in run 21. Against release 1.1 only
the SRAM clock pins moved, and with them the range and the skew: release 1.1
spans 299.0 to 322.1 ps at SS, 213.6 to 236.2 ps at TT and 165.1 to 188.0 ps at
FF, with a skew of 23.1, 22.6 and 22.8 ps. The reports of each region, with the
sink count, the minimum, mean and maximum insertion and the skew, are the
clock report views, which also list the bank gates. The SS table of run 21 is
given below.

==========  ========  ==========  =====  =====  =====  =====  ====
clock       region    kind        sinks  min    mean   max    skew
==========  ========  ==========  =====  =====  =====  =====  ====
core_clk    ingress   flops       454    313.6  317.7  320.8  7.2
core_clk    manager   flops       375    318.4  319.6  320.7  2.2
core_clk    tunnel 0  flops       3,710  310.1  314.4  319.1  14.6
core_clk    tunnel 0  SRAM pins   4      304.5  306.9  308.8
core_clk    tunnel 1  flops       3,710  309.4  317.5  322.4  20.0
core_clk    tunnel 1  SRAM pins   4      302.4  305.4  308.3
core_clk    ungated   flops       20     316.7  317.2  318.6  1.9
dp0_clk     -         flops       101    319.3  320.3  321.1  1.8
dp1_clk     -         flops       101    314.7  315.9  316.8  2.1
hclk        -         flops       86     325.1  325.7  326.2  1.1
==========  ========  ==========  =====  =====  =====  =====  ====

Each SRAM bank's clock gate is enabled by the bank's chip enable, and its
enable meets setup by 205.6 ps at worst at SS in mode func (tunnel 1's odd
bank). Scan shift holds the gates open through scan_en, as it holds the
regional gates.

The flops of each tunnel include the 164 registers that drive its SRAMs, and
the skew of a tunnel covers its flops and SRAM pins together.

----------------
4 Port budgets
----------------

The timing models and the SDC assume the port budgets listed below, counted
from the mean clock arrival at the block's registers, with a minimum delay of
zero outside the block. Inputs are driven by BUFx2_ASAP7_75t_R and outputs
drive 4 fF in the SDC, and the models leave the drivers to the top. The budgets
of each port are given in dp_bam interface, section 1.

======================  ========  =================  ===============  ==============
ports                   clock     outside the block  setup margin SS  hold margin FF
======================  ========  =================  ===============  ==============
sw_rx_valid input       core_clk  450 ps             150.3 ps         33.4 ps
other sw_rx_* inputs    core_clk  450 ps             336.7 ps         25.0 ps
sw_crd_* outputs        core_clk  450 ps             279.0 ps         50.4 ps
la_* inputs             core_clk  550 ps             274.4 ps         29.5 ps
dpN_tx_* outputs        dpN_clk   990 ps             1,003.2 ps       47.4 ps
AHB inputs, hresetn     hclk      1.8 ns             1,491.8 ps       18.9 ps
AHB outputs             hclk      1.8 ns             1,884.4 ps       40.0 ps
scan ports, mode shift  chain's   40% of 10 ns       -                -
======================  ========  =================  ===============  ==============

A margin is the budget less the time that the model takes from the mean clock
arrival, the worst of each group in run 21's view check of release 1.3. make
bank-models compares every port arc of the SS and FF models with release 1.1's,
both from run 21. They agree within 0.21 ps, but the setup of scan_in[8] to
dp1_clk, which is 2.5 ps larger at SS and 1.1 ps at FF. The net behind its
input buffer runs on M4 for about 8 um two tracks beside the enable net of
tunnel 1's odd bank, which the ECO routes again to the new gate, and the
coupling slows it. sw_rx_valid has the least margin, because from release 1.1
it also reaches the ingress clock gate's enable within the cycle, against the
gate's early clock. Hold at the ports assumes data held for at least 0 ps
outside, plus the 8 ps hold uncertainty, and the block pads its port paths for
it. The models agree with the block's own timing within 1.5 ps, except the hold
of some AHB inputs, which the models give up to 13.8 ps more pessimistically
(ahb_haddr at SS), an error on the safe side at the top.

--------
5 Resets
--------

The resets are active low and are listed below with their rules.

==========  ===================  =================================  ========================================================
reset       assertion            release                            asserted for at least
==========  ===================  =================================  ========================================================
core_rst_n  asynchronous         asynchronous, synchronized inside  4 cycles of the slowest clock running (about 50 ns at 81
                                                                    MHz)

dp0_rst_n   asynchronous         asynchronous, synchronized inside  one dp0_clk period plus three core_clk periods

dp1_rst_n   asynchronous         asynchronous, synchronized inside  one dp1_clk period plus three core_clk periods

hresetn     synchronous to hclk  synchronous to hclk                4 hclk cycles
==========  ===================  =================================  ========================================================

The clocks that a reset acts on must run while it is asserted, because all flops
outside the reset synchronizers take their reset synchronously. A link clock
that is stopped leaves dpN_tx_valid at its last value until the clock runs
again. The resets may assert and release alone and in any order. What each does
is given in dp_bam block specification, section 10. core_rst_n is shared with
the switch, which clears its credit counts with it. hresetn must be asserted and
released synchronously to hclk, because the AHB side takes it directly.

Each domain's reset alone is summarised below. The full sequences are given in
dp_bam block specification, section 10.

==========  ==============================================  ==============================================
reset       while asserted                                  after release
==========  ==============================================  ==============================================
core_rst_n  sw_rx beats are ignored, no credit returns,     beats are taken 2 to 3 core_clk cycles after
            dp0_tx_valid and dp1_tx_valid fall, and each    the release, the manager recomputes once, and
            AHB transfer is answered ERROR without effect   the first AHB transfer after it is served

dpN_rst_n   dpN_tx_valid is 0 from the next dpN_clk edge,   the re-pacer starts a new TU with the kept
            the FIFO words are discarded, re-pacer N stops  word, so no word is repeated; the other
            and keeps the word not yet taken                tunnel and the buffers run throughout

hresetn     ahb_link_ready falls, the core finishes an      the link opens about 5 hclk edges after the
            access already taken and keeps its registers    release, and a transfer taken before then
                                                            waits and is served
==========  ==============================================  ==============================================

----------------------------
6 Switch and credit protocol
----------------------------

The switch port has no back-pressure, and the credit loop carries the flow
control. The switch has the duties listed below.

- Send a beat only when holding a credit for its path. Each beat takes one
  credit, the header beat included.
- Send a header only when holding a credit for every beat of the packet, or
  dropped packets can stall the port for both tunnels.
- Add the count of each credit beat to the count of its path.
- On a credit beat with count 0 (path clear), set the path's count to 0, so
  that the last beat on the path is taken no later than 16 core_clk edges after
  the edge that presents the clear beat.
- Clear all counts with core_rst_n.
- Frame each packet with sop and eop, with 1 to 16 payload beats after the
  header, and put the USB4 tunneled packet header with a correct HEC in bits
  [31:0] of the header beat.

The formats and the credit rules are given in dp_bam interface, sections 2 and
3. The switch ports have a budget of 450 ps each way, and the lane-state inputs
one of 550 ps.

-----------------
7 DP OUT adapters
-----------------

Each DP OUT adapter receives one 64-bit word with 8 K flags per link clock while
dpN_tx_valid is 1, and must take a word in each such cycle. The tunnel 0 ports
are on the north half of the east edge and the tunnel 1 ports on its south half,
each with its clock and reset. The outputs have a budget of 990 ps.

------------
8 AHB window
------------

The registers take a 4 KB window (ahb_haddr[11:0]) decoded by the fabric through
ahb_hsel. Only word transfers are legal, and others get an ERROR response.
Transfers take wait states while they cross into core_clk, 16 at most, and get
ERROR while the core is in reset. The crossing assumes a core_clk period of at
most half the hclk period. ahb_irq is an active-high level interrupt in hclk.
The AHB ports and hresetn have a budget of 1.8 ns.

------
9 Scan
------

The block has ten scan chains, listed below with their lengths in run 21. Their
ports sit at the west part of the south edge.

=====  ========  =====  =======================================
chain  clock     flops  contents
=====  ========  =====  =======================================
0      core_clk  847    ingress, manager and ungated flops
1      core_clk  1,236  tunnel 0, west strip
2      core_clk  1,237  tunnel 0, middle strip
3      core_clk  1,237  tunnel 0, east strip
4      core_clk  1,236  tunnel 1, west strip
5      core_clk  1,237  tunnel 1, middle strip
6      core_clk  1,237  tunnel 1, east strip
7      dp0_clk   97     read side of link FIFO 0
8      dp1_clk   97     read side of link FIFO 1
9      hclk      86     bam_ahb
=====  ========  =====  =======================================

In mode shift scan_en and scan_mode are 1 and all clocks run at 100 MHz, so the
longest chain loads in 12.4 us. The scan ports are budgeted at 40% of the shift
period against their chain's clock. scan_en also opens the clock gates, and
scan_mode bypasses the reset synchronizers. The chains invert, since the scan
flops have only an inverted output, so a pattern is shifted in inverted at every
other flop. In mode func scan_en and scan_mode must be 0, and scan_out is then
constant at 0. Each chain holds one clock, and the scan flops have no
asynchronous reset.

--------
10 Power
--------

The supply pins are the block's M9 straps, 1.6 um wide, VDD and VSS alternating
at a pitch of 21.6 um across the die. Below them an M8 mesh, M5 to M7 straps and
the M1 follow-pin rails carry the supply to the cells and the SRAMs. The block's
grid keeps static IR drop within 3% per rail, measured from those straps at the
workload's power given below, which includes the assumed 1.2 mW per active
SRAM. In run 21 (release 1.3) the drop was 0.65% on VDD and 0.73% on VSS,
against 0.95% and 1.14% in release 1.1, so the block uses about a quarter of
the 3% limit. The drop in the chip's grid above the straps adds to it: the chip
must keep its own share below 2.27% on VSS and 2.35% on VDD for the 3% limit
to hold at the cells.

The block drew 26.81 mW at TT on the sustained workload in run 21 (release
1.3), 15.66 mW less than release 1.1 in the same run. The sign-off power check
computes it on the routed netlist with the TT Liberty views of the cells and of
the SRAM macro (0.7 V, 25 C) and the TT parasitics, from the activity of every
pin in the testbench's workload run on that netlist (8,640.5 ns in mode func,
core_clk at 1.0 GHz). To each of the eight macros it then adds 1.2 mW, the
[power] macro_mw setting of the specification's limits. The SRAMs therefore
take 13.53 mW, of which 3.93 mW is the macro Liberty view's own power and 9.6
mW is assumed. The power is listed below by part and kind, in mW, for both
releases. Each figure is rounded on its own, so a sum can differ by 0.001 mW.

===================  ========  =========  =======  ======  ==============
part                 internal  switching  leakage  total   release 1.1
===================  ========  =========  =======  ======  ==============
standard cells       9.829     3.440      0.016    13.285  13.367
SRAMs, Liberty view  2.890     0.008      1.031    3.929   19.506
SRAMs, assumed                                     9.600   9.600
block                12.719    3.448      1.047    26.814  42.473
===================  ========  =========  =======  ======  ==============

The same power is listed below by group, in mW.

=========================  ===========  ===========
group                      release 1.3  release 1.1
=========================  ===========  ===========
clock network              3.891        3.974
sequential cells           8.231        8.231
combinational cells        1.163        1.163
SRAMs, Liberty view        3.929        19.506
SRAMs, assumed             9.600        9.600
block                      26.814       42.473
=========================  ===========  ===========

Nearly all of the macros' Liberty part is the internal power of their clock
pins. The view gives 1.345 pJ for each rising and each falling clock edge. In
release 1.1 the macros were clocked in 85.7% (tunnel 0) and 85.6% (tunnel 1)
of core_clk cycles, behind their tunnel gates, which gives 18.430 mW for the
eight clock pins. In release 1.3 each bank's gate passes only the bank's
enabled edges, 9.5% of the cycles for either bank of tunnel 0 and 17.0% for
either bank of tunnel 1 in the workload, which gives 2.854 mW. The saving
rests on the view's clock energy, which does not depend on the chip enable. A
compiled SRAM that gates its own clock on its chip enable may already save
part of it. The four bank gates take 0.022 mW. The address, write data, write
enable and chip enable pins take 0.013 pJ for each transition, 0.036 mW
together, and the nets that rd_out drives switch 0.008 mW. The view gives each
macro a leakage of 128.9 uW, 1.031 mW for the eight, which is almost all of
the block's leakage. The standard cells leak 16.1 uW, as in release 1.1.

------------
11 Estimates
------------

The SRAM macro has a typical-only Liberty view, which gives its timing, the
internal power of its pins and its leakage. Its power in the block's figures
also includes the assumed 1.2 mW per macro. The figures that rest on the view or
on that assumption are estimates, listed below.

==============================================  ================================================
figure                                          rests on
==============================================  ================================================
setup and hold of every path to or from an      the typical view with a 10% derate on its
SRAM, at every corner                           delays and checks (section 12.4 of dp_bam block
                                                specification)
SRAM clock-pin capacitance and insertion        the typical view's pin capacitance
SRAM power, 13.5 mW of the 26.8 mW              the typical view's internal power and leakage,
                                                3.93 mW, and the assumed 1.2 mW for each macro,
                                                9.6 mW (section 10)
IR drop                                         the same SRAM power
release 1.3's saving at the SRAM clock pins,    the typical view's clock energy, which does not
15.58 mW                                        depend on the chip enable
==============================================  ================================================

-----------------
12 1.2 GHz grade
-----------------

The 1.2 GHz grade runs core_clk at 833 ps and replaces release 1.3 in place:
its function at every port is release 1.3's, and it is built anew from
release 1.3's RTL from synthesis to GDS (dp_bam block specification, section
19). Its views come from `make fast-views` in build/fast/views, with the same
files as release 1.3's. The figures below are from run 30, the grade's
sign-off on its routed layout, each with release 1.3's figure from run 21.

- Clock: core_clk's period is 833 ps with a setup uncertainty of 25 ps. The
  crossing bounds of one core period and the hresetn bound follow it (section
  19.1). dp0_clk, dp1_clk and hclk, the port budgets in ps and mode shift are
  unchanged.
- Abstract: the outline is release 1.3's, and every signal pin's layer and
  rectangle and the pin order along each edge are the block's (section 15).
  `make fast-abstract` compares the grade's LEF with the block's abstract pin
  by pin and the eight macros' places and orientations, and found no
  difference in run 44.
- Timing models: every port arc of release 1.3's models is present. The
  grade's output ports have stronger drivers, which timing repair at 833 ps
  sized up, and its input paths meet a tree built anew. Means over the arcs
  and table points, grade less release 1.3, from `make fast-models`:

  =================================  ================  ================
  kind (ps)                          SS                FF
  =================================  ================  ================
  clock to output, falling / rising  -116.3 / -170.9   -44.8 / -53.7
  output transition, fall / rise     -259.6 / -368.9   -107.3 / -129.8
  input setup, fall / rise           +53.0 / +47.2     +25.1 / +22.8
  input hold, fall / rise            -50.0 / -46.8     -24.3 / -22.9
  =================================  ================  ================

  The transitions differ most at the largest load of the tables (92 fF).
  core_clk's minimum period arc is 66.7 ps shorter at SS. A top level that
  took release 1.3's models must time the block again with the grade's.
- Clock tree: the SRAM clock pins are at 299.1 to 304.7 ps at SS (302.4 to
  308.8), the flops at 307.1 to 321.0 ps, the ingress gate at 123.9 ps (48.7),
  the manager and tunnel gates at 70.1 and 96.2 ps, and the skew of core_clk
  is 21.9 ps (20.0).
- Power at TT on the workload at 1.2 GHz is 29.29 mW (26.81 mW), of which the
  macros take 13.51 mW, an estimate as in section 11. The static IR drop is
  1.38% on VSS and 1.20% on VDD (0.73% and 0.65%).
- The block's worst internal setup slack at SS is +35.1 ps, on the switch
  port's sw_rx_valid to the ingress gate's enable (+112.6 ps at 1.0 GHz), and
  the worst hold slack +9.9 ps (shift FF).

-------------------------
13 Wide-memory derivative
-------------------------

The wide-memory derivative holds each credit-buffer bank in one
fakeram_256x128 and runs core_clk at 1.0 ns. It takes release 1.3's place on
the die: its function at every port and its outline are release 1.3's, its
pins are the block's (section 15), and it is built anew from synthesis to
GDS (dp_bam block specification, section 20). Its views come from `make wide-views` in
build/wide/views, with the same files as release 1.3's. The figures below are
from run 36, the derivative's layout, which run 37 rebuilt and signed off,
each with release 1.3's figure from run 21.

- Macros: four fakeram_256x128 (16.72 x 84.0 um) in place of eight
  fakeram_256x64. Tunnel 0's pair hangs from the north edge at x = 45.6 to
  92.1 um from the core's west edge, tunnel 1's stands on the south edge at
  94.2 to 140.7 um, each pair with its pins facing a 13 um channel. M1 to M4
  are taken over the macros and M5 to M7 are free, as before.
- SRAM clock pins: four, each behind its own bank gate, at 302.8 to 306.8 ps
  at SS (302.4 to 308.8). The flops lie at 301.1 to 319.7 ps by region, the
  regional gates at 48.6 to 98.4 ps (48.7 to 97.2), and the skew of core_clk
  is 18.9 ps (20.0). The ports of dp0_clk, dp1_clk and hclk each drive one
  BUFx12f at the pin, so a top sees that buffer's input as the clock load.
- Abstract: the outline is release 1.3's, and every signal pin's layer and
  rectangle and the pin order along each edge are the block's (section 15).
  `make wide-abstract` compares the derivative's LEF with the block's abstract
  pin by pin and found no difference in run 44.
- Timing models: every port arc of release 1.3's models is present. The
  layout is new, so most arcs move. Means over the arcs and table points,
  derivative less release 1.3, from `make wide-models`:

  =================================  ================  ================
  kind (ps)                          SS                FF
  =================================  ================  ================
  clock to output, falling / rising  -7.3 / -10.1      -3.7 / -5.1
  output transition, fall / rise     +0.8 / +0.9       +0.3 / +0.3
  input setup, fall / rise           +13.2 / +7.9      +6.3 / +5.6
  input hold, fall / rise            -11.3 / -7.3      -5.3 / -5.1
  =================================  ================  ================

  The dp0 outputs come up to 181 ps earlier at SS, since link FIFO 0 now
  lies beside its pins, and the dp1 outputs up to 220 ps later, since FIFO
  1 fills the narrower east strip and part of the band above it. Every
  output keeps over 0.95 ns of its budget at SS. The minimum period arcs grow by 76
  ps for core_clk (within 1.0 ns) and 149 ps for dp1_clk (within 2.469 ns).
  A top level that took release 1.3's models must time the block again with
  the derivative's.
- Power at TT on the workload is 19.98 mW (26.81 mW), of which the macros
  take 6.77 mW (13.53 mW): 4.8 mW assumed for the four macros at 1.2 mW
  each, their leakage and the view's clock-pin energy, which falls with the
  pin count. The macro part is an estimate as in section 11. The static IR
  drop is 0.77% on VSS and 0.68% on VDD (0.73% and 0.65%), at leaf buffers
  of tunnel 0's clock tree beside the gap between the pairs.
- The block's worst internal setup slack at SS is +73.3 ps, on the switch
  port's sw_rx_valid to the ingress gate's enable (+112.6 ps), and the worst
  hold slack +9.2 ps (func FF, +10.0 ps).

14 Compact derivative
---------------------

The compact derivative is release 1.6's design, function, macros and clocks
in a smaller outline, at 65% starting utilization in place of 54%, for a
router die with less room (dp_bam block specification, section 21). Its
views come from `make compact-views` in build/compact/views, with the same
files as release 1.6's. The figures below are from run 41, the
derivative's layout, each with release 1.6's figure from run 36.

- Outline: die 156.060 x 112.320 um (17,528.7 um2), core 153.900 x
  110.160 um, 17% under release 1.6's 171.234 x 123.120 um (21,082.3 um2).
- Pins: every signal pin keeps the wide-memory derivative's edge, layer and
  place in the order along that edge, at the same fraction of the edge (0.912
  of the wide-memory derivative's position from the south or west end), on
  the nearest track, at least two tracks apart. A run of dp1 pins that the
  two-track rule pushed past the end of its group moves back to it. `make
  compact-abstract` compares the abstract with the wide-memory derivative's
  and finds no pin out of side, layer or order. Each pin's position in both,
  in um along its edge, is listed in doc/compact_pins.txt (made by `make
  compact-pin-list`). By interface, from run 44:

  =====================  =====  =====  ===================  ===================
  interface              edge   layer  wide-memory (um)     compact (um)
  =====================  =====  =====  ===================  ===================
  sw_rx_*, sw_crd_*      west   M4     37.644 to 94.476     34.332 to 86.220
  core_clk, core_rst_n   west   M4     65.100 to 65.196     59.388 to 59.484
  la_*                   west   M4     109.740 to 110.796   100.092 to 101.100
  ahb_*, hclk, hresetn   north  M5     3.468 to 44.460      3.180 to 40.572
  scan_*                 south  M5     3.468 to 44.460      3.180 to 40.524
  dp0_*                  east   M4     64.044 to 75.276     58.428 to 68.700
  dp1_*                  east   M4     49.068 to 59.052     44.748 to 53.868
  =====================  =====  =====  ===================  ===================

- Macros: the four fakeram_256x128 stand in the middle of the core's
  height, from 14.16 to 98.18 um above the die's south edge, as two facing
  pairs back to back: tunnel 0's from 14.58 to 61.03 um from the die's west
  edge, tunnel 1's from 63.19 to 109.65 um. M1 to M4 are taken over the
  macros and M5 to M7 are free, as before.
- Clocks: the flops lie at 297.4 to 322.8 ps at SS by region (301.1 to
  319.7), the SRAM clock pins at 296.3 to 301.7 ps (302.8 to 306.8), the
  regional gates at 46.8 to 91.7 ps (48.6 to 98.4), and the skew of core_clk
  is 26.6 ps (18.9). The ports of dp0_clk, dp1_clk and hclk each drive one
  BUFx12f at the pin, as in release 1.6.
- Timing models: every port arc of release 1.6's models is present, and most
  move, since the layout is new. Means over the arcs and table points,
  derivative less release 1.6, from `make compact-models`:

  =================================  ================  ================
  kind (ps)                          SS                FF
  =================================  ================  ================
  clock to output, falling / rising  -45.4 / -42.5     -20.2 / -20.1
  output transition, fall / rise     -0.5 / -0.4       -0.2 / -0.2
  input setup, fall / rise           +18.4 / +18.1     +7.7 / +8.1
  input hold, fall / rise            -18.9 / -20.1     -7.6 / -8.5
  =================================  ================  ================

  The clock-to-output arcs move by -219 to +74 ps at SS. The dp1 outputs
  come up to 219 ps earlier, since link FIFO 1 now stands in the east strip
  beside its pins, where in release 1.6 it also filled part of a band. The
  minimum period arcs fall by 169 ps for dp1_clk and 33 ps for core_clk and
  grow by 51 ps for dp0_clk (within 2.469 ns) and 15 ps for hclk.

- Power at TT on the workload is 19.955 mW (19.983 mW), of which the macros
  take 6.770 mW, an estimate as in section 11. The power density rises from
  0.95 to 1.14 W/mm2 over the die. The static IR drop is 0.93% on VSS and
  0.85% on VDD (0.77% and 0.68%), its worst VSS node a leaf buffer of
  tunnel 0's FIFO tree in the north-east of the east strip.
- The block's worst internal setup slack at SS is +81.1 ps, on sw_rx_valid
  to the ingress gate's enable (+73.3 ps), and the worst hold slack +5.4 ps,
  from scan_in[5] in mode shift at FF (+9.2 ps, func FF). A top level that
  took release 1.6's views must time the block again with the derivative's.

--------------
15 Release 1.8
--------------

Release 1.8 is built from its RTL from synthesis to GDS in release 1.3's
outline, with its macros, trunk and pin edges, layers and groups. The pins lie
at new places along their edges, so a top routed to release 1.3's abstract must
be routed again to release 1.8's. The grade and both derivatives follow the
block's pins (sections 12 to 14), so their tops are routed again too. Each
clock port other than core_clk now drives one buffer at its pin. Its views come from `make views` in
build/views. The ports are unchanged. For chip integration the behaviour
listed below changes (dp_bam interface, sections 3, 4.2 and 4.3).

- A credit beat carries the HopID that its path opened on. At most one path
  holds a HopID, from its opening to the end of its guard, so the switch's
  count for a HopID covers one buffer. Tunnels enabled on one HopID share it
  in turn: the other tunnel waits as a closed path.
- A TUNn_HOPID write to an enabled tunnel closes its path with a clear beat
  on the old HopID, and the path opens on the new HopID after the guard. The
  switch must treat that clear beat as any other.
- Once a stream has started, dpN_tx_valid is 1 in every dpN_clk cycle until
  the stream ends or a link reset cuts it. A due data word that has not
  reached the re-pacer goes out as fill, counted as an underrun, once the
  link FIFO holds 6 words or fewer, so TUNn_UNDERRUNS can count while video
  waits behind other packets, and more often at DEPTH 8 than at 32.
- The scan shift of every chain is timed in mode shift with scan_en free, so
  the views' shift SDC leaves scan_en without a case value.
