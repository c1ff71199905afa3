.. ---------------------------------------------------------------------------
.. r14_eco.rst   runs 14 and 15, the counted-beat ECO and release 1.1
.. ---------------------------------------------------------------------------

===================================
Runs 14 and 15: ECO and release 1.1
===================================

Release 1.0 left one outcome open. A beat that the switch sends while neither
tunnel is enabled and no credit is outstanding could meet a closed ingress gate,
and was then lost without a count. Release 1.1 adds sw_rx_valid to the ingress
gate's enable, so that every beat taken at the switch port is counted in
DROP_PACKETS and LOST_BEATS as dp_bam interface, section 2.1 now gives it. The
change is an ECO on release 1.0's routed database (dp_bam block
specification, section 16). The RTL and bench changes are eco/counted_beats.patch,
the layout stage is flow/eco.tcl, and signoff/dp_bam_eco.toml is its sign-off
configuration.

Run 14 was `make signoff` from a clean checkout of commit 289b0e0. It rebuilt
release 1.0 to GDS, applied the ECO, and passed every step on both
configurations in 39 minutes 42 seconds. The sign-off run of the ECO then
showed one new survivor in its mutant draw (mutant 111), and the release 1.1
bench gained a test for it. Run 15 repeated `make signoff` from a clean
checkout of commit 5c12aee with that bench. Its results are given in sections
5 and 6.

1 Budget and goals before the run
=================================

The budget of the new enable was derived from release 1.0's figures before the
ECO ran (dp_bam block specification, section 12.3). It leaves 175.8 ps for the
port, its input buffer, the wire and the enable logic at SS in mode func, and
9,964 ps in mode shift. It closes without moving the gate, so the term needs no
flop on the trunk side.

The goals of the ECO follow from the size of the change. One OR gate is added,
and it takes the place of a fill cell of its width. No cell of release 1.0
moves. Three nets change their pins: the former enable net, the net behind the
input buffer of sw_rx_valid, and the new net from the OR gate to the gate's
enable.

2 Change
========

The ECO stage found the gate, its enable net and the port's buffered net by
query, and placed the OR gate in the place of the nearest wide enough fill
cell, 0.94 um from the gate. Its log is below::

    eco: gate u_clock_ctrl.u_ingress_gate.u_icg, enable net _09501_, beat valid net net3117 from input3117
    eco, start: ingress gate enable setup 207.7 ps (func), 9556.6 ps (shift)
    eco: OR2x2_ASAP7_75t_R at 19.386 61.560 um takes the place of FILLER_224_339 (DECAPx2_ASAP7_75t_R), 0.94 um from the gate
    eco, global route: ingress gate enable setup 104.5 ps (func), 9505.4 ps (shift)
    eco, extracted: ingress gate enable setup 113.8 ps (func), 9521.5 ps (shift)
    eco, final: sw_rx_valid to the ingress gate enable, setup 113.8 ps (func) and 9892.4 ps (shift), hold 171.0 ps (func)
    eco: 0 router violations, 0 antenna violations

The gate is dont_touch in release 1.0, so the stage lifts that for the
rewiring of its enable pin alone and sets it again. The OR gate met the setup
margin at RVT and was not resized. The ECO stage takes about 12 seconds.

The frozen figures of the sign-off command's frozen check are listed below
against the goals.

==============  =======  =====  ======
figure          run 14   goal   result
==============  =======  =====  ======
cells_added     1        1      met
cells_removed   0        -      -
cells_resized   0        -      -
cells_moved     0        0      met
nets_rerouted   3        3      met
==============  =======  =====  ======

The frozen check kept ports, pins, pin order, outline, placement and clock
tree (6 of 6 items). The fill cell that the OR gate replaces is not counted as
a removed cell by the check.

3 New enable path
=================

The path from sw_rx_valid to the ingress gate's enable at SS in mode func, from
the ECO stage's report, is below. Sign-off's timing gave the same slack
(setup_slack_ns 0.113828), and the project's clock report gives +113.8 ps for
the ingress gate::

                      450.0  793.1 ^ input external delay
     1    0.8   12.5    3.2  796.3 ^ sw_rx_valid (in)
     2    6.6   27.9   24.3  820.6 ^ input3117/Y (BUFx3_ASAP7_75t_SL)
     1    0.4   10.7   34.6  855.2 ^ eco_ingress_enable_or/Y (OR2x2_ASAP7_75t_R)
                10.7    0.0  855.2 ^ u_clock_ctrl.u_ingress_gate.u_icg/ENA (ICGx4_ASAP7_75t_L)
                    18.8    0.6 1044.5 ^ u_clock_ctrl.u_ingress_gate.u_icg/CLK (ICGx4_ASAP7_75t_L)
                          -30.0 1014.5   clock uncertainty
                          -45.5  969.1   library setup time
                                 113.8   slack (MET)

The 62.1 ps taken from the port to the gate is 35% of the budget. The path is
now the worst setup path of the block, so setup WNS fell from +166.3 to +113.8
ps. The clock report's gate-enable section first gave this gate +176.7 ps from a
register, because the constraints there are read before the parasitics and the
port launched at zero. It now times core_clk ports from the mean clock
arrival, and a bad input with the switch port 150 ps later was seen to fail it
at -36.2 ps (tests/cases/clock_report_port_enable_late.patch).

4 Before and after
==================

The table compares release 1.0 (run 14's sign-off of dp_bam) with release 1.1
(run 14's sign-off of dp_bam_eco). Slacks are the sign-off command's, in ps.

=======================================  ===========  ===========
figure                                   release 1.0  release 1.1
=======================================  ===========  ===========
setup, func SS                           +166.3       +113.8
setup, func FF                           +318.7       +292.7
setup, shift SS                          +5,320.6     +5,320.6
setup, shift FF                          +5,518.9     +5,518.9
hold, func SS                            +26.5        +26.5
hold, func FF                            +10.0        +10.0
hold, shift SS                           +31.1        +31.1
hold, shift FF                           +9.9         +9.9
ingress gate enable, func / shift        +212.3 /     +113.8 /
                                         +8,942.3     +8,906.7
manager gate enable, func                +221.7       +221.7
tunnel 0 / tunnel 1 gate enable, func    +230.3 /     +230.3 /
                                         +245.8       +245.9
core_clk insertion to flops and SRAMs    299.0-322.1  299.0-322.1
core_clk insertion to the gates          48.7-97.2    48.7-97.2
core_clk skew (clock report)             23.1         23.1
hold buffers                             1,122        1,122
placed cells                             36,743       36,744
logic cells of files.synth               32,552       32,534
standard-cell area, um2                  5,751.47     5,751.56
routed wire, um                          218,363      218,392
power at TT, mW                          42.473       42.473
=======================================  ===========  ===========

The logic cells of release 1.1 are those of the patched RTL resynthesized,
which the sign-off's equivalence check compares with the ECO netlist. The ECO
layout holds release 1.0's cells and the OR gate. The ungated flops' mean
insertion moved by 0.1 ps, from the changed wires near them.

5 Tests
=======

The release 1.1 bench adds the run credit_fault (dp_bam block specification,
section 15.1). On release 1.0's RTL, with the patched bench, it failed with 37
errors while the other ten runs passed. The first lines are below::

    ERROR 948.530 ns [credit_fault] lone header, idle: DROP_PACKETS rose by 0, expected 1
    ERROR 948.530 ns [credit_fault] lone header, idle: LOST_BEATS rose by 0, expected 1
    ERROR 948.530 ns [credit_fault] lone header, idle: IRQ_STATUS reads 00000000 after 1 header beats
    ERROR 1268.530 ns [credit_fault] payload beat, idle: LOST_BEATS rose by 0, expected 1
    ERROR 4864.530 ns [credit_fault] header beat on edge t + 18: DROP_PACKETS rose by 0, expected 1
    ERROR 8136.530 ns [credit_fault] payload beat on edge t + 18: LOST_BEATS rose by 0, expected 1
    BENCH FAIL 37 errors

Trials on edges t + 12 to t + 17 passed on release 1.0, and every trial from
t + 18 failed, which places the closing edge where section 9.2 puts it. On
release 1.1 all eleven runs passed, on the RTL, on the synthesized netlist and
on the routed ECO netlist (the sign-off gate simulation, 22 of 22 items in run
14), the lane drop included.

The mutant draw of the patched RTL differs from release 1.0's, since the text
of the changed expression is part of the draw, and release 1.0's mutants 8 and
90 are not in it. Both were applied by hand to the patched RTL and survived
all eleven runs. They only keep the gate open longer, and with the sw_rx_valid
term no beat depends on that any more, so they remain in section 15.4 with that
reason. The draw in run 14 caught 28 of 30 and 18 of 20 in control logic. Its
survivors were 5, 11, 98 (release 1.0's 99) and 111, the lost core reset of
the manager's offered pacing. Mutant 111 showed only if the pre-reset settings
were written again before the first recomputation after a core reset ends, and
the reset_core run now does that. A hand-made model of the mutant failed that
run (TUN0_LIMITS reads 000000c6, expected pacing 33 and limit 198).

6 Run 15
========

Run 15, `make signoff` from a clean checkout of commit 5c12aee, passed every
step in 37 minutes 23 seconds at 8 threads: release 1.0's own checks, its
sign-off run and its view check, then the ECO stage, the project's checks on
the ECO design (clock report at SS, TT and FF, SLVT share, floorplan and scan,
credit latency and four-state on the patched RTL, both equivalence proofs, scan
shift on the ECO netlist) and its sign-off and view check. The verdict lines
are below::

    SIGNOFF PASS dp_bam: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    check_views: PASS
    PASS  frozen       6 of 6 items passed, 92 s
    PASS  bench        17 of 17 items passed, 110 s
    PASS  equiv        6 of 6 items passed, 140 s
    PASS  gatesim      22 of 22 items passed, 438 s
    PASS  mutants      2 of 2 items passed, 520 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS dp_bam_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    check_views: PASS

Both layouts came out byte for byte equal to run 14's DEFs, so every layout
figure above holds for run 15. The ECO draw caught 28 of 30 (93.3%) and 19 of
20 in control logic (95%), mutant 111 included. Its survivors are 5, 11 and 98,
whose reasons are in dp_bam block specification, section 15.4. Coverage stayed
at 99.7% of lines and 99.0% of branches. In the view check of release 1.1,
sw_rx_valid has a setup margin of 150.3 ps at SS in the timing model, against
336.8 ps for the other switch inputs, and every other port is within 0.1 ps of
release 1.0. The equivalence proofs of the project gave EQUIVALENT for the
patched RTL against its synthesis and for that netlist against the ECO
netlist, register by register.

7 Not checked
=============

The credit_fault run sweeps the disable of tunnel 0 alone, with tunnel 1 never
enabled, over edges t + 12 to t + 24. A gate that closed after t + 24 would be
seen only by the trials with the gate long closed. The reset_core test of
mutant 111 catches it only while the rewrite lands within about 2 hclk cycles
of the earliest write after release, a margin that comes from the design's AHB
crossing and not from the specification. The figures of paths that touch the
SRAMs, the SRAM power and the IR drop are estimates, as in release 1.0, and DRC
covered the same 47 of 234 windows.
