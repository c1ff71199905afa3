.. ---------------------------------------------------------------------------
.. r01_depth.rst   first synthesis and the link FIFO depth
.. ---------------------------------------------------------------------------

=====================================
Run 1: first synthesis and FIFO depth
=====================================

The full RTL was synthesized at the SS corner with the link FIFO depth at each
accepted value, to set DEPTH nearest the 50,000-cell estimate of the
requirements. Registers were kept, so the counts include every flop.

The counts are listed below.

=====  =========  ===========  ===================  ================
DEPTH  all cells  logic cells  cell area (um2)      core_clk flops
=====  =========  ===========  ===================  ================
8      18,761     18,741       2,823                not counted
16     22,150     22,130       3,435                5,951
32     32,262     32,242       4,671                not counted
=====  =========  ===========  ===================  ================

DEPTH was set to 32, the value nearest 50,000, in commit 749eddb. The design
is about two thirds of the estimate. It is not padded, so the estimate stays
unmet and the floorplan follows the real cell area. After the RTL fixes of
commit 346f8a3 the count at DEPTH 32 is 32,396 cells, with 98.0% RVT, 1.2% LVT
and 0.8% SLVT.

At 1,000 ps the synthesis spends spare time on area, so every unit closes just
under the period. A second synthesis at 700 ps showed the longest paths near
640 ps in every unit (bandwidth manager product, underrun counter, credit
pending count, lost-beat counter), which leaves about 300 ps for wires and the
clock tree. No unit was pipelined further on this evidence.

Not checked in this run: the FF and TT corners, and timing after placement.
