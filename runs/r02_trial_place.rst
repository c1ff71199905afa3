.. ---------------------------------------------------------------------------
.. r02_trial_place.rst   trial netlist through placement
.. ---------------------------------------------------------------------------

======================================
Run 2: trial netlist through placement
======================================

The netlist of commit a00d345 (DEPTH 32, 32,396 cells) went through the
floorplan, scan swap, timing-driven placement and chain stitching, as CI runs
them from a clean clone.

The floorplan check gave the figures below.

============================  ====================
figure                        value
============================  ====================
core                          168.966 x 120.960 um
aspect                        1.3969
cell area, with scan flops    5,304.0 um2
macro area                    5,617.9 um2
tap area                      116.2 um2
utilization                   54.01%
============================  ====================

Placed timing at SS in mode func, with ideal clocks and the 5% derates, is
below. Setup holds at every unit. The worst path is the underrun counter of
re-pacer 0, then the credit unit's pending count.

=================  =========  =======
figure             value      target
=================  =========  =======
setup WNS          +57.5 ps   -50 ps
setup TNS          0          
hold WNS           -3.7 ps    after the clock tree
hold TNS           -86.9 ps   after the clock tree
=================  =========  =======

The early sign-off of the placed DEF first failed its sdc check on the scan
ports in mode func::

    input_delay/func  fail  scan_in[0], scan_in[1], scan_in[2] and 4 more:
                            no [[timing.port]] gives input_ns

The specification budgets scan ports in mode shift only, so the scan delays
moved to the shift constraints, and scan_in got a bounded delay with no hold
check in mode func, where scan_en deselects every scan input. The rerun passed
sdc (23 of 23), constrained (19 of 19) and exceptions (3 of 3).

Hold misses are left for the clock-tree stage, since the clocks are ideal here.
