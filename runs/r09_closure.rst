.. ---------------------------------------------------------------------------
.. r09_closure.rst   runs 9 to 12, closure with margins and causes
.. ---------------------------------------------------------------------------

==========================================
Runs 9 to 12: closure, margins and causes
==========================================

Run 6 passed sign-off with thin margins in two places: the SRAM clock pins sat
6.1 ps above the 280 ps floor of the insertion window, and the tree stage added
914 hold buffers, 1,408 in all after routing. Runs 9 to 12 found the causes,
fixed them in the flow and repeated the whole sign-off from a clean checkout.
Run 9 was a trial on the working tree ahead of commit 3569d2e, run 10 a trial of
placement guides, and runs 11 and 12 were `make signoff` from clean checkouts
of commits cd3e23a and 0f7d10c. Runs 11 and 12 built the same layout, with the
same routed DEF and the same recorded figures.

Causes and fixes
================

**Balance order.** The SRAM branches share each tunnel gate's output with the
tunnel trees and were padded after the trees, which took load off the gate and
moved the tunnel flops about 20 ps after they had been balanced. A tunnel
offset of 35 ps had been compensating for that, and tunnel 1 ended 6 ps early.
The flow now pads the SRAM branches first, balances the flops and tops the SRAM
branches up below their first pad. The offsets were read again from every pin
of run 6's network (dp_bam block specification, section 12.5), and the targets
were set from the hold sum of section 12.4: SRAMs at 303 ps and flops at 315 ps,
with every sink 15 ps inside the window. The sum also showed that no insertion
choice meets the FF hold of the SRAM inputs by skew alone, so the late clocking
of the SRAM input registers was dropped.

**Scan chain order.** Chains were cut into strips by location across regions,
and 431 hold buffers served shift hops between the separately balanced trees.
The core_clk chains now keep to their regions: chain 0 holds the ingress,
manager and ungated flops, chains 1 to 3 tunnel 0 and chains 4 to 6 tunnel 1.

**Shift crossings.** Mode shift times every clock in phase, and the timer
checks the functional crossings through the flops' data pins even with scan_en
at 1. Since each chain holds one clock and scan_en deselects every functional
input, mode shift now gives the crossings between clocks no hold check, as mode
func does. That removed 85 buffers.

**SRAM input hold on estimated wires.** With the new balance, run 9's first
route read +0.8 ps of hold at FF on one SRAM input pin, which the global-route
estimate had read above +10 ps. The flow now repairs SRAM-input hold against an
uncertainty of 18 ps, 10 ps over the constraints' 8 ps, and the worst hold came
back to +9.9 ps. This added buffers on the SRAM inputs.

**Views.** Run 11's view check found that the shift SDC written by the router
referred the scan ports to a register behind a clock gate, which a plain timer
leaves unclocked while scan_en holds the gate open, so the scan ports went
untimed there. The SDC views are now written by OpenSTA on the handed-off
netlist and parasitics, and run 12's view check passed.

Before and after
================

The figures of run 6 and run 12 are compared below. Clock figures are from the
project's clock report at SS, timing from the sign-off command.

==================================================  ===============  ===============
figure                                              run 6, 2069ea2   run 12, 0f7d10c
==================================================  ===============  ===============
SRAM clock pins, min to max (ps)                    286.1 to 291.0   299.0 to 306.1
flops and SRAM input registers, min to max (ps)     296.4 to 331.9   309.5 to 322.1
thinnest insertion margin (ps)                      6.1              19.0
regional gates (ps)                                 48.6 to 97.2     48.7 to 97.2
core_clk skew (ps)                                  45.9             23.1
setup WNS at SS, func (ps)                          +153.0           +166.3
worst hold (ps)                                     +9.5             +9.9
hold buffers                                        1,408            1,122
hold buffer area (um2)                              120.3            96.3
standard-cell area (um2)                            5,749.6          5,751.5
routed wire (um)                                    216,054          218,363
scan hops between regions                           not counted      3
==================================================  ===============  ===============

Margins of run 12
=================

Each target of the requirements is listed below with run 12's figure and its
margin, the distance from the bar.

==============================================  ==============  ====================  ==============
target                                          bar             run 12                margin
==============================================  ==============  ====================  ==============
setup at SS, mode func                          0 ps            +166.3 ps             166.3 ps
hold, every mode and corner                     0 ps            +9.9 ps               9.9 ps
core_clk insertion, flops and SRAM clock pins   280 to 350 ps   299.0 to 322.1 ps     19.0 ps
core_clk insertion, regional gates              150 ps          97.2 ps               52.8 ps
skew within each clock                          80 ps           23.1 ps               56.9 ps
gate enable setup, func and shift               0 ps            +212.3 ps             212.3 ps
core_clk flops behind a regional gate           85%             99.76%                14.8 points
SLVT share                                      35%             2.09%                 32.9 points
credit return                                   5 cycles        3 cycles              2 cycles
static IR drop                                  3%              1.14%                 1.86 points
die area                                        21,081 to       21,082.3 um2          0.7 um2
                                                21,083 um2
line and branch coverage                        90%             99.7%, 99.0%          9.0 points
mutants, all and control                        85%, 70%        90%, 90%              5 points
cells                                           100,000         32,552                67,448
==============================================  ==============  ====================  ==============

Hold buffers by class
=====================

Each hold buffer is filed under the endpoint it serves with the worst slack
once every hold buffer's delay is set to zero, in the worse FF mode. The counts
come from `make timing-classes` on run 6 and on run 11, whose layout run 12
repeats.

=====================================  ===========  ===========  ===============================================
class                                  run 6        run 11, 12   cause
=====================================  ===========  ===========  ===============================================
port inputs                            436 (39.0)   416 (37.2)   budget: minimum input delay 0 at the mean
                                                                 clock arrival, 8 ps uncertainty and the flop's
                                                                 hold at FF
scan hops between regions              431 (37.0)   2 (0.2)      plan: chain order, fixed
scan hops within a region              43 (3.1)     35 (2.6)     clock leaves of one tree
SRAM inputs                            313 (25.5)   585 (49.7)   silicon: 55 ps SRAM hold at FF; more now that
                                                                 the SRAMs lead by 12 ps and repair keeps 10 ps
                                                                 more on estimated wires
crossings timed in mode shift          85 (7.6)     0            plan: case setting of mode shift, fixed
into the SRAM input registers          67 (5.2)     34 (2.6)     plan: late clocking, dropped; the rest serve
                                                                 repair margin on estimated wires
others, register to register           33 (2.8)     50 (4.1)     skew and repair margin
total                                  1,408        1,122
                                       (120.3)      (96.3)
=====================================  ===========  ===========  ===============================================

Area is in um2 in parentheses. Of the 1,122 buffers of run 11, 773 serve paths
that fail hold without them at FF, 150 paths within 10 ps of it, and 199 paths
that would keep 10 ps without them; these last come from repair on estimated
and global-route wires.

Worst paths
===========

The ten worst setup endpoints at SS in mode func on the routed and extracted
design of run 11 are all register to register, listed below in ps.

=====  ========================  ======================================  ======================================
slack  unit                      startpoint                              endpoint
=====  ========================  ======================================  ======================================
166.3  tunnel 0 re-pacer         underruns[0]                            underruns[31]
187.3  tunnel 0 re-pacer         underruns[0]                            underruns[30]
190.9  u_credit                  u_bwmgr.credit_limit1[7]                pending[1][9]
199.0  u_ingress                 drop_packets[1]                         drop_packets[31]
201.7  u_credit                  u_bwmgr.credit_limit1[7]                pending[1][8]
202.7  u_bwmgr                   u_regs.tunnel_enable[1]                 request_total[11]
205.7  tunnel 1 re-pacer         underruns[0]                            underruns[31]
207.1  u_credit                  u_bwmgr.credit_limit0[0]                grant[0][9]
207.1  tunnel 1 re-pacer         pace_req_seen                           data_left[6]
207.6  u_ingress                 lost_beats[0]                           lost_beats[31]
=====  ========================  ======================================  ======================================

The worst path of each group is listed below in ps.

=========================  =====  ==============================================================
group                      slack  path
=========================  =====  ==============================================================
register to register       166.3  tunnel 0 re-pacer, underruns[0] to underruns[31]
gate enables               212.3  u_credit.outstanding[1][1] to the ingress gate's enable
inputs                     240.5  la_gen to u_clock_ctrl.lane_input[2]
outputs                    312.5  u_credit.sw_crd_hopid[0] to the port
SRAM write                 318.5  tunnel 1 re-pacer slot_valid[0] to u_odd_high ce_in
crossings under max delay  505.3  hresetn to the core copy's first stage (2,800 ps bound)
SRAM read                  538.0  tunnel 0 u_odd_high to u_buffer.slot_data[0][118]
=========================  =====  ==============================================================

Logic depth limits the block's speed: the worst path is the carry of the
32-bit underrun counter, about 26 levels of OR and NOR after the clock-to-Q.
The clock tree and the wires play a small part. The worst hold at FF is +10.0
ps in mode func, from ahb_haddr[11] to u_ahb.staged_address[9], and +9.9 ps in
mode shift, from scan_in[7] to the first flop of chain 7.

Placement by region
===================

The picture doc/img/dp_bam_regions.png (`make regions`) draws the routed cells
of run 12 by clock region: ingress yellow, manager magenta, tunnel 0 green,
tunnel 1 cyan, ungated red, the dp0_clk and dp1_clk read sides blue and hclk
purple. The regions are compared with dp_bam block
specification, section 11.2, in the table below. The share is that of a
region's cells inside the area that the first plan gave it. A combinational
cell takes the region of the cells it drives.

==========  ======  ========  ===============  =====================================
region      cells   area um2  share in area    note
==========  ======  ========  ===============  =====================================
ingress     2,033   313       68%              with the header-flag arrays beside it
manager     1,769   283       83%              north-west corner
tunnel 0    14,454  2,299     43%              FIFO 0 in the west half of the band
tunnel 1    14,418  2,296     43%              FIFO 1 in the east half of the band
ungated     77      15        3%               synchronizers by their sources
dp0_clk     1,794   242       8%               96 um from its pins
dp1_clk     1,739   241       25%              30 um from its pins
hclk        453     61        100%             under the AHB pins
==========  ======  ========  ===============  =====================================

Run 10 tried guides that hold each FIFO to its half of the band and an east
strip. The placer kept other cells out of the guides, whose type was the
inclusive one, so they acted as fences. The figures are listed below against
run 9, the same flow without guides.

===========================================  ============  ============
figure                                       run 9         run 10
===========================================  ============  ============
setup WNS at placement (ps)                  131.3         26.1
setup WNS after the tree (ps)                108.1         52.8
global route overflow, final                 0             1
setup WNS, routed and extracted (ps)         162.0         135.9
routed wire (um)                             218,363       245,432
hold buffers                                 1,122         1,442
dp0 and dp1 output nets, routed (um)         7,706, 2,650  8,976, 9,172
FIFO 0 and FIFO 1 read sides to pins (um)    95.8, 30.1    53.5, 58.1
===========================================  ============  ============

The flow therefore places without guides, and section 11.2 now gives the
regions as placed with their causes. A lighter guide on the read sides alone
took the read multiplexers with them and more than doubled the placed wire
length, so it was stopped at placement.

Own checks on bad inputs
========================

The checks added in these runs were each seen to fail once on a bad input from
tests/cases, applied to a scratch checkout. The clock report ran on commit
1679998 with the clock tree and routing rebuilt, the view check on a copy of
run 6's views.

=================================  ==================  ================================================
bad input                          check               outcome
=================================  ==================  ================================================
clock_report_enable_slow.patch     make clock-report   exit 2, tunnel 0 enable slack -153.3 ps and
                                                       tunnel 1 -61.3 ps in mode func
clock_report_sram_early.patch      make clock-report   exit 2, SRAM pins at 246.8 to 260.5 ps and
                                                       core_clk skew 84.7 ps
check_views_pin_layer.sed          make check-views    exit 1, sw_rx_valid on M5, 418 of 419 pins
check_views_lost_delay.sed         make check-views    exit 1, la_up's port slack differs from the
                                                       committed constraints, and its model row misses
=================================  ==================  ================================================

Not checked
===========

The TT corner was not broken down by hold class. The savings of each fix were
not measured one at a time, since runs 9, 11 and 12 carry them together. Hold
at the ports was left to the budget of dp_bam interface, section 1, and not
changed. The guide trial ran one region type (inclusive) and no exclusive or
softer one. The figures of paths that touch the SRAMs rest on its typical-only
model and are estimates.
