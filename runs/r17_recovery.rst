.. ---------------------------------------------------------------------------
.. r17_recovery.rst   runs 17 to 19, the release 1.2 recovery
.. ---------------------------------------------------------------------------

==========================================
Runs 17 to 19: power and area recovery 1.2
==========================================

Release 1.2 takes back hold buffers, low threshold voltages and drive that the
layout flow spent in release 1.1 and that the extracted design no longer
needs. It changes no function. The stage is flow/power_eco.tcl on release
1.1's routed database, and signoff/dp_bam_power.toml is its sign-off
configuration. The plan, the aims and the stage's own margins were written
before the stage ran on the layout (dp_bam block specification, section 17).

Run 17 was `make power-signoff` on the working build of commit 86c741e, the
first sign-off of the recovered design. Run 18 was `make signoff` from a clean
checkout of commit e09b993, which rebuilt release 1.0, applied the release 1.1
ECO and then the recovery, and signed off all three configurations. Run 19 is
the release run of the recovery's configuration on run 18's build. The
figures below are run 18's, which equal run 17's.

1 Trials of the stage
=====================

The stage runs in about two minutes, and was tried on the layout four times
before run 17. Each trial stopped where its own floors or the sign-off
command's frozen check showed a fault, and each fix has its reason below.

- The first trial judged threshold voltage and drive before the hold buffers
  were removed. A buffer taken from BUFx4 to BUFx2 sat in series with two
  removed buffers and left 9.9 ps of hold at FF in mode shift. The stage now
  removes the buffers first, judges every change after that, and keeps 12 ps
  of hold on the paths that a change touches.
- The second trial passed its floors but read 9.535 ps of hold at FF in mode
  func on an unchanged port path, against 9.54 ps before the stage, because the
  nets beside it were routed again. The floor now allows 0.1 ps where release
  1.1 was already under the 10 ps margin.
- The third trial passed every floor, but the sign-off command counted 3,045
  nets rerouted. The router had connected again 2,049 nets of cells whose
  threshold voltage alone changed, although their pins had not moved. The stage
  now takes those swaps back for the route and makes them again after it.
- The frozen check of the third trial refused 1,486 exceptions, one for each
  changed cell, since a cell of another master in its place is no change of
  placement. The configuration now lists the removed cells alone.

The selection of the final stage differs from the one that the aims were set
from in one respect. Judged after the removals, 215 cells take a smaller
drive, where the first selection had 221.

2 Change
========

The stage's log and report in run 18 give the change below::

    power: 1122 hold buffers, 699 judged, 379 to be removed
    power: 1273 cells to a higher threshold voltage
    power: 215 cells to a smaller drive
    power: 0 cells moved by legalization
    power: 0 router violations, 0 antenna violations
    hold buffer area                        96.32 um2 before, 61.94 um2 after
    threshold voltage L to R                  850
    threshold voltage SL to L                 241
    threshold voltage SL to R                 182
    drive BUFx4 R to BUFx2                    109
    drive BUFx4 R to BUFx3                     47
    drive CKINVDCx20 R to CKINVDCx10           15
    drive OA332x2 R to OA332x1                 17

The hold buffers are listed below by class. A buffer on a port path is left as
it is.

========================  =======  ==========
hold buffers              count    area (um2)
========================  =======  ==========
release 1.1               1,122    96.32
on port paths, kept       423
judged                    699
removed, BUFx2            280      20.41
removed, BUFx4            99       10.10
to a smaller drive        156      3.86
judged and unchanged      164
release 1.2               743      61.94
========================  =======  ==========

The 59 other drive changes are repair buffers and inverters, OA332 gates and
clock-type inverters on data nets. No cell moved, since every changed cell
keeps its origin. The fill beside the changed sites was laid again. The router
routed 602 nets again with no violation, and 379 nets went with the removed
buffers.

3 Before and after
==================

The table compares release 1.1 (run 15's sign-off of dp_bam_eco) with release
1.2 (run 18's sign-off of dp_bam_power). Power is at TT on the workload. Slacks
are the sign-off command's, in ps, and the endpoint counts come from its
timing tables. The clock figures are from the project's clock report at SS.

==========================================  ===========  ===========
figure                                      release 1.1  release 1.2
==========================================  ===========  ===========
power, mW                                   42.473       42.434
internal, switching, leakage, mW            28.316,      28.290,
                                            3.509,       3.501,
                                            1.047        1.043
clock, sequential, combinational, mW        3.974,       3.974,
                                            8.231,       8.229,
                                            1.163        1.126
macros, mW                                  29.106       29.106
standard-cell leakage, uW                   16.1         11.6
standard-cell area, um2                     5,751.56     5,711.13
placed cells                                36,744       36,365
hold buffers                                1,122        743
hold buffer area, um2                       96.32        61.94
SLVT share (own check)                      2.09%        0.95%
setup, func SS                              +113.8       +54.7
setup endpoints within 25 / 50 / 100 ps,    0 / 0 / 0    0 / 0 / 23
func SS
setup, shift SS                             +5,320.6     +5,319.7
setup endpoints within 100 ps, shift SS     0            0
hold, func FF                               +10.0        +10.0
hold, shift FF                              +9.9         +10.0
hold endpoints under 12 ps, func / shift    4 / 2        7 / 5
FF
ingress gate enable, func / shift           +113.8 /     +112.5 /
                                            +8,906.7     +8,842.5
manager gate enable, func                   +221.7       +215.3
tunnel 0 / tunnel 1 gate enable, func       +230.3 /     +230.4 /
                                            +245.9       +222.0
tunnel 0 wake path, func                    +237.8       +237.9
core_clk insertion to flops and SRAMs       299.0-322.1  298.9-321.9
core_clk insertion to the gates             48.7-97.2    48.7-96.9
core_clk skew, SS / TT / FF                 23.1 / 22.6  23.0 / 22.5
                                            / 22.8       / 22.8
IR drop, VSS / VDD                          1.14% /      1.14% /
                                            0.95%        0.95%
routed wire, um                             218,392      218,203
vias                                        359,206      357,552
router violations, antenna violations       0, 0         0, 0
==========================================  ===========  ===========

The recovery took 0.039 mW, 0.09% of the block's power, of which 0.037 mW is
combinational. The standard-cell leakage fell by 28%. Both are small, because
the SRAMs and the clock tree take 33.1 mW of the 42.4 mW and were not
recovered. The estimate before the run gave 0.042 mW for the final selection.
The clock tree was kept, and only pin loads moved its figures, by 0.3 ps at
most.

Recovery spent setup slack in mode func. The worst path is now the
underrun counter of re-pacer 1 at +54.7 ps, where the stage's floor of 50 ps
stopped it, and 23 endpoints lie within 100 ps. No endpoint is within 50 ps,
so an ECO of the size of release 1.1's term (52.5 ps) still fits on any path.
The worst path of release 1.1, from sw_rx_valid to the ingress gate, is a port
path whose cells were kept, and its margin in the SS timing model reads 150.4
ps, against 150.3 ps. The second worst is the lost-beat counter of the ingress
at +55.2 ps. The stage's own reading, with scan_en free, gives +50.1 ps on the
worst path. The worst hold at FF is the AHB address input in
mode func at +10.0 ps, a port path that the stage did not change.

4 Goals
=======

The goals of signoff/dp_bam_power.toml are listed below against run 18.

=====================  ===========  ========  ======
figure                 goal         run 18    result
=====================  ===========  ========  ======
power_mw               42.44 max    42.434    met
leakage_power_mw       1.0435 max   1.0428    met
standard-cell leakage  0.0123 max   0.0116    met
cell_area_um2          5,711.0 max  5,711.13  missed
hold buffers           743 max      743       met
cells_removed          379 max      379       met
cells_resized          1,492 max    1,486     met
cells_moved            0 max        0         met
nets_rerouted          800 max      981       missed
setup, func SS         10 ps min    +54.7     met
setup, shift SS        10 ps min    +5,319.7  met
hold, func FF          9.9 ps min   +10.0     met
hold, shift FF         9.9 ps min   +10.0     met
=====================  ===========  ========  ======

Two aims were missed, and both stand in signoff/pending with their cause. The
area aim counted the 221 drive changes of the first selection, and the final
stage keeps 215, so the area came out 0.13 um2 over it. The aim of rerouted
nets counted the nets whose pins change, but the check also counts the 379
output nets of the removed buffers, which no longer exist, beside the 602 nets
routed again. Neither goal was moved. The sign-off verdict of the recovery is
therefore SIGNOFF OPEN, not PASS.

A selection run of the stage on the release 1.2 database found 13 more hold
buffers, 108 threshold-voltage changes and 1 drive change within the floors,
because the first round judged the changes on merged nets without their wires.
A second round was not run, since it would remove more cells than the goal of
379 and its gain is about 1 um2 and a few uW. It is left for the next ECO.

5 Proofs and tests
==================

The project's proof compares the release 1.2 routed netlist with release 1.1's
register by register, with scan_en held at 0, and gave EQUIVALENT. Release
1.1's proofs carry it on to the patched RTL, and sign-off's equivalence check
compared the release 1.2 netlist with the synthesis of the patched RTL (6 of 6
items). The bench of release 1.1 is locked and was not changed. Its eleven
runs passed on the routed netlist of release 1.2 in sign-off's gate-level
simulation (22 of 22 items), the lane drop and credit_fault included. The scan
shift simulation passed through all 10 chains of the routed netlist, the
four-state run and the credit latency of 3 cycles passed, and the view check
passed on the release 1.2 views.

Run 18 took 55 minutes 49 seconds at 8 threads for all three releases, and
every step passed. Releases 1.0 and 1.1 gave SIGNOFF PASS and came out byte for
byte equal to run 15's layouts, and the recovered layout equal to run 17's.
Verdict lines of the recovery in run 18 are below::

    PASS  frozen       7 of 7 items passed, 113 s
    PASS  equiv        6 of 6 items passed, 124 s
    PASS  electrical   13 of 13 items passed, 133 s
    PASS  slack        42 of 42 items passed, 136 s
    PASS  power        6 of 6 items passed, 319 s
    PASS  routing      5 of 5 items passed, 347 s
    PASS  gatesim      22 of 22 items passed, 418 s
    PASS  drc          3 of 3 items passed, 470 s
    OPEN  goals        14 of 16 items passed, 0 s
            fail cell_area_um2: 5711.1 (at most 5711)
            fail nets_rerouted: 981 (at most 800)
    SIGNOFF OPEN dp_bam_power (not signed off): 28 passed; open: goals

6 Release run
=============

Run 19 is the sign-off command's release run of signoff/dp_bam_power.toml on
commit bb5b573, made with `--release -j 8` on run 18's build after the run's
figures and documents were committed. No input of the build changed between
e09b993 and bb5b573. It took 8 minutes 42 seconds and gave SIGNOFF FAIL,
because the release bars allow nothing open and the two missed aims stand in
signoff/pending. Every other check passed, and the recorded figures of run 18
compared equal. Its last lines are below::

    PASS  frozen       7 of 7 items passed, 97 s
    PASS  mutants      2 of 2 items passed, 516 s
    FAIL  goals        14 of 16 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL dp_bam_power (not signed off): 29 passed; failed: goals; not
    applicable: antenna, rebuilt, levels, faults

Commit bb5b573 is release 1.2 and carries the tag v1.2, with release 1.2 not
signed off. CI passed its 13 steps on a clean clone of it in 5 minutes 33
seconds, beside the release run.

7 Bounds of the two missed goals
================================

After the release run, `make power-bounds` (scripts/recovery_bounds.py, commit
befb622) read run 18's layouts of releases 1.1 and 1.2 and the stage's
selection, to find whether any selection within the floors and own margins of
specification 17.4 could meet both missed goals. Its report, in
build/power/pnr/reports/recovery_bounds.txt, gives::

    nets removed with their buffers                379
    nets routed again                              602
      loads of a removed buffer moved to it        320
      on a cell of a smaller drive                 279
      other (moved by the router)                    3
    hold buffers removed                           379     30.52 um2
    cells of a smaller drive                       215      9.91 um2
      nets whose via leaves the smaller pin        278
      of those, not rerouted by the removals       200
    goal nets_rerouted                             800
      counted by the removals                      699
      left for drive changes                       101
      most drive area within that, optimistic       8.72 um2 (155 cells)
    goal cell_area_um2                           5711.00 um2, from 5751.56
      area to take back                            40.56 um2
      removals and bounded drive changes           39.23 um2
      removals and every drive change              40.43 um2
    both goals with these changes               not reachable

The goals of hold buffers (743) and cells_removed (379) together fix the
removals at 379. Their output nets and the 320 input nets that take their
loads count 699 of the 800 rerouted nets, which leaves 101 for the drive
changes. The bound is optimistic: it counts for each drive change only the
nets whose M1 via no longer lands inside the smaller master's pin, as if the
change were made in place after the route, whereas the router rewired every
net of a changed cell (279 against 200). Even so, the drive changes that fit
take back 8.72 um2, and with the removals 39.23 of the 40.56 um2 that the area
goal needs. All 215 drive changes give 40.43 um2, the sign-off figure of run
18. The selection on the release 1.2 database found 13 more removable hold
buffers; had each replaced the removal of a BUFx2 by that of a BUFx4, they
would add at most 13 x 0.029 um2, 0.38 um2. No selection within the floors
and own margins therefore meets both goals, and release 1.2 can only be signed
off against goals derived again in a new plan, which the rule that a goal is
not moved after a run excludes for this release.

8 Not checked
=============

- The bounds of section 7 test only whether each via's cut lies inside the
  smaller pin. They check no spacing or other rule of such an in-place change,
  which was not made, and they search no removal choice beyond the 13 more
  hold buffers found on the release 1.2 database.

- The stage keeps the cells on paths to and from the ports, but not the cells
  that only load those paths' nets. One of them, inside the block, took a
  smaller drive on the net of the dp0_tx_valid register, whose clock-to-output
  fell by 15.0 ps at SS and 7.2 ps at FF in the timing models (run 18's view
  check, against run 15's). Every other port moved by 2.2 ps at most. This was
  found after the release run and is left for the next ECO, which should keep
  the loads of port-path nets as well.

- The stage judges its changes with scan_en free in both modes, the layout
  flow's reading, which covers sign-off's two cases. It does not judge TT,
  which sign-off checks.
- The power estimate leaves out the wires of the rerouted nets. It rests, like
  sign-off's power, on the SRAM's typical view and assumed power, and on the
  activity of a run without cell delays.
- Sign-off's DRC sampled 47 of the 234 windows. The changed sites are spread
  over the die, and most were not in the sampled windows.
- The fill laid again beside the swapped cells after the route takes the gaps'
  former widths and cells, and only sign-off's routing and sampled DRC checks
  cover it.
