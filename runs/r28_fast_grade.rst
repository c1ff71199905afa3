.. ---------------------------------------------------------------------------
.. r28_fast_grade.rst   runs 28 to 32, the 1.2 GHz grade built and signed off
.. ---------------------------------------------------------------------------

=================================================================
Runs 28 to 32: the 1.2 GHz grade built to GDS and signed off
=================================================================

The 1.2 GHz grade is release 1.3's RTL with both patches, synthesized at 833
ps with the grade's constraints and laid out from synthesis to GDS by release
1.0's layout scripts with the grade's settings (flow/grade_fast.tcl): every
signal pin from release 1.3's abstract, the ingress gate on a pad branch of
its own aimed at 130 ps, and the bank gates from the RTL built as release
1.3's stage builds them (dp_bam block specification, section 19). Every run
below used 8 threads. No RTL, patch, bench file or limit changed; C1 and C2
(section 19.4) were not made, since no class of paths came under 25 ps.

1 Attempts before run 28's figures
==================================

Three faults of the grade's own flow were found on the way and fixed, each in
the commits named.

- The tree stage read the grade's constraints with their planned latencies
  still standing, so every arrival that it balanced on was the constraint's
  and not the tree's: the first tree stopped with `cts: clock_ingress_gate
  stays at 96 ps after 40 buffers` (95.6 ps is the ingress gate's planned
  latency). The planned latencies now end at the start of the tree stage
  (ef89519).
- The first sign-off on the routed grade stopped in its parasitics check
  (`SS.spef line 33571, syntax error`): the pads of the bank branches were
  named after the bank gate's instance, whose brackets and dots the
  parasitics could not carry. They are now named by region and bank, as
  clock_tunnel0_even_pad0 (d55f944). The second attempt failed the same way,
  because the grade's route stage was not rebuilt after the tree stage
  changed; the make include now rebuilds each later stage (ae68226).
- The clock report of the grade stopped at `can't set
  "gate_insertion(ingress)": variable isn't array`: a new flow setting had the
  name of an array of the report. The setting is now
  planned_gate_insertion.

Releases 1.0, 1.1 and 1.3 were rebuilt with every changed script, and `make
layout-digest` gave run 26's DEF checksums (c115c9c8..., 38dfcb2f...,
d67dc24b...) for all three.

2 Run 28: the first routed grade
================================

Run 28 built the grade at commit ae68226 from synthesis to GDS in build/fast
and ran the sign-off command on it. Every check passed but record, since the
configuration had no row in runs/signoff.csv yet. The tree was built with
release 1.0's insertion offsets and 2 ps for the ingress gate's new branch.

===================================  ============================  ==========================
figure (SS unless named)             run 28                        plan (section 19)
===================================  ============================  ==========================
setup WNS, func SS                   +35.1 ps (ingress enable)     +29.5 ps
hold WNS, every mode and corner      +9.9 ps (shift FF)            -
ingress gate insertion               123.9 ps                      130 ps (123.5 early)
manager, tunnel gates                70.1, 96.2 ps                 73, 97 ps
flop insertion by region             309.3 to 320.8 ps (means)     315 ps
SRAM clock pins                      299.1 to 304.7 ps             303 ps
core_clk skew                        21.9 ps                       80 ps bar
power at TT, workload at 1.2 GHz     29.294 mW                     29.5 mW
static IR drop                       1.38% (VSS), 1.20% (VDD)      0.80%, at most 0.87%
SLVT share                           2.59%                         -
===================================  ============================  ==========================

The routed insertion offsets, the tree stage's estimate less the routed mean
of each branch, were read from its clock report: ingress 13.0, manager 6.1,
ungated 8.4, tunnel0 13.6, tunnel1 12.8, SRAM 14.5 in both tunnels, dp0_clk
6.2, dp1_clk 6.6, hclk 2.4 and the ingress gate 4.9 ps (flow/grade_fast.tcl
lists them beside the offsets used).

3 Run 29: the tree built with the offsets read
==============================================

Run 29 built the tree again with the offsets read in run 28 and was routed and
timed by the project's clock report; it was not signed off.

==============================  ===========  ===========
figure (SS)                     run 28       run 29
==============================  ===========  ===========
ungated flops, mean             320.8 ps     332.3 ps
SRAM clock pins, tunnel 0       299.1-302.4  303.5-320.2
SRAM clock pins, tunnel 1       299.3-304.7  298.8-322.1
core_clk skew                   21.9 ps      33.8 ps
ingress gate                    123.9 ps     124.1 ps
ingress enable, func            +35.1 ps     +38.9 ps
setup WNS after routing (flow)  +56.0 ps     +28.0 ps
==============================  ===========  ===========

Cause: the offsets read raise the targets of the ingress, SRAM and ungated
branches by 2 to 4 ps, while a pad moves a branch by about 20 ps and the flow
pads a branch while it lies more than 4 ps short. The ungated branch and both
even banks took one more pad each, and the even banks' macros came to lie
after their flops, which is the wrong side for the SRAM inputs' hold. The
ingress gate kept its three pads, since a fourth would pass 130 ps by about
20 ps, so no offset can move it nearer in steps of one pad. Fix: the grade
keeps run 28's offsets (release 1.0's, 2 ps for the ingress gate), and the
readings stand beside them in the settings (b775721). The rebuilt layout is byte-equal to run 28's
(DEF md5 f8f8f174...).

4 Run 30: make fast-signoff
===========================

Run 30 was `make fast-signoff` in the working build at commit c8153a0 with
the layout of run 28, and recorded the grade's figures in runs/signoff.csv. It
took 29 min 6 s. SIGNOFF PASS::

    SIGNOFF PASS dp_bam_fast: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Every project check passed: the views, the clock reports at SS, TT and FF,
SLVT share 2.59%, credit latency 3 core cycles on the RTL and on the routed
netlist at 833 ps, the four-state run with the bank enables, check-floorplan
(utilization 54.00% at the floorplan, outline, macros, pins, 10 chains),
pins and macros against release 1.3 (0 of 419 pins moved, 8 macros in place),
the equivalence proofs of the synthesized netlist against the RTL and of the
scan and routed netlists against the synthesized one (register by register),
the scan shift through every chain of the routed netlist, and check-views.
The port-arc listing against release 1.3 stopped at first on tables with
different index points, which its pipe hid; it now reads the grade's tables at
release 1.3's points and fails where it fails (ebe9dee).

The clock report by corner, core_clk, nominal insertion in ps:

=======  =============  ===============  =============  ======  ===========  ============
corner   flops, means   SRAM pins        ingress gate   skew    ingress      worst bank
                                                                enable func  enable func
=======  =============  ===============  =============  ======  ===========  ============
SS       309.3 - 320.8  299.1 - 304.7    123.9          21.9    +35.1        +162.9
TT       220.3 - 230.9  211.3 - 218.2    86.9           22.1    +124.0       +355.7
FF       170.1 - 182.2  162.3 - 169.9    65.9           23.9    +170.3       +461.6
=======  =============  ===============  =============  ======  ===========  ============

The insertion window, the gate bound and the skew are judged at SS, where
every branch keeps 19.1 ps or more inside the window; in mode shift every
enable keeps over 9,000 ps. 99.76% of the core_clk flops are gated.

The routed grade met every check of the sign-off command and of the project
without a repair, so no ECO stage of timing or electrical repair was run on
the routed database, as for release 1.0.

Sign-off's figures: setup +35.1 ps (func SS), +113.6 (func TT), +144.0
(func FF), +5,231.4 ps (shift SS); hold +28.2 (SS), +16.8 (TT), +10.6 ps
(func FF) and +9.9 ps (shift FF); 37,014 placed cells, 5,741.3 um2 of
standard cells, 32,605 cells after synthesis; DRC 0 in the windows drawn; LVS
passed; lines 100%, branches 313 of 314 (the scan_mode branch of the reset
synchronizer); mutants 28 of 30 and 19 of 20 in control logic, survivors 5,
11 and 98, as release 1.3's; gatesim 24 items, the lane_drop run on the routed
netlist at 833 ps included.

Power at TT on the workload at 1.2 GHz is 29.294 mW against the estimate of
29.5 mW (section 19.6): clock network 4.756 mW, sequential 9.770 mW,
combinational 1.261 mW, macros 13.507 mW, leakage 1.051 mW within these. The
macro part rests on the SRAM's typical-only view and the assumed 1.2 mW per
macro, and is an estimate. The static IR drop is 1.38% on VSS (9.675 mV) and
1.20% on VDD, within the 3% bar but above the plan's 0.80% to 0.87%, which
scaled release 1.3's drop by the current alone. The drop is not spread: the
worst node, 9.675 mV, is a leaf buffer of a clock tree
(clkbuf_3_1__f__09072_) at x = 67.3, y = 89.6 um, in the channel between
tunnel 0's even low and odd low macros, 10 um wide.
Binned over 20 um squares, the worst node of every other square reads 1.2 to
6.9 mV (at most 0.99%). Its neighbours on the same row read 9.6 mV.

For chip integration, `make fast-models` lists the port arcs of the grade's
SS and FF models against release 1.3's, the grade's tables read at release
1.3's index points. Every arc is present in both. Means over the arcs and
their table points:

=================================  ===========  ===========
kind (ps, grade less release 1.3)  SS           FF
=================================  ===========  ===========
clock to output, falling           -116.3       -44.8
clock to output, rising            -170.9       -53.7
output transition, fall / rise     -259.6 / -368.9  -107.3 / -129.8
input setup, fall / rise           +53.0 / +47.2    +25.1 / +22.8
input hold, fall / rise            -50.0 / -46.8    -24.3 / -22.9
=================================  ===========  ===========

The output ports have stronger drivers in the grade, whose timing repair at
833 ps sized them up, and the input budgets in ps meet a tree that is built
anew; the widest single changes are listed in build/fast/models_SS.rpt and
models_FF.rpt and summed up in dp_bam integration notes, section 12.

5 Run 31: make signoff from a clean checkout
============================================

Run 31 was `make signoff` at 8 threads from a clean checkout of commit
ebe9dee, with an empty build folder. It rebuilt release 1.0 from synthesis to
GDS, the release 1.1 ECO, the release 1.3 bank gates and the 1.2 GHz grade
from synthesis to GDS, ran every project check on each and the sign-off
command on the four configurations. It took 80 min 44 s. No check failed::

    SIGNOFF PASS dp_bam: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dp_bam_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dp_bam_bank: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dp_bam_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv came out equal, the grade's rows included. `make
layout-digest` on run 31's build:

=======  ===========  ================================  ================================
layout   file         md5                               md5, GDS write dates zeroed
=======  ===========  ================================  ================================
1.0      final DEF    c115c9c8a47b5b25cd20093b132421d0  -
1.0      GDS          989443b1e1d6993e4ca4d0ff4a98b7e0  8fd79a14a96fbf02b54b6f1cf29eaf1d
1.1      final DEF    38dfcb2ffe9d470a6396bceb0e017ab6  -
1.1      GDS          c8cd2c7cf7a53a1c78aaf800eb9f7441  df698227f205fc645bd0de60a8361946
1.3      final DEF    d67dc24b28594f55b876b54a7305d04f  -
1.3      GDS          fbcc8ecdce2013502afc6ee80f6b747e  82a88b178d2de6f07b808f6d90a1deb5
grade    final DEF    f8f8f174c6f1cbc53600a9741502c9d0  -
grade    GDS          39eca7c29833de22abf14c9353627300  8d20b49915caeb8af8863dd44c39b165
=======  ===========  ================================  ================================

The DEFs of releases 1.0, 1.1 and 1.3 are byte-equal to run 26's and their
GDS equal with the write dates zeroed, so the layout scripts' changes for the
grade leave them as they were. The grade's DEF is byte-equal to runs 28 and
30's: the grade's flow repeats exactly at 8 threads.

CI ran beside run 31 on a clean clone of commit ebe9dee with an empty home
folder: 17 of 17 steps passed in 10 min 24 s, the grade's placement 111 s,
its proofs 10 s and its early sign-off 136 s among them.

6 Run 32: the release run
=========================

Run 32 was the release run of the grade's configuration on run 31's build, at
the commit tagged v1.5 (106c789): `signoff run signoff/dp_bam_fast.toml -j 8`.
It took 10 min 6 s and gave SIGNOFF PASS with nothing open, and the 18
recorded figures compared equal::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dp_bam_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI passed 17 of 17 steps on a clean clone of the tag commit with an empty home
folder in 10 min 36 s, beside run 32.

7 Bad inputs
============

- scripts/compare_abstract.py (make fast-abstract) on a copy of release 1.3's
  abstract with tests/cases/compare_abstract_moved_pin.sed applied: `FAIL
  pin ahb_haddr[0] at (('M5', (31500, 123036, 31524, 123120)),) against
  (('M5', (31392, 123036, 31416, 123120)),)`, `FAIL pin order on the north
  edge differs`, exit 1.
- make credit-latency-netlist on the grade laid out from a copy of its source
  with tests/cases/credit_latency_three_stages.patch applied (a scratch clone,
  8 minutes of layout at 4 threads): `ERROR no credit grant on hop 8 after the
  enable`, `ERROR no buffer read of tunnel 0 was measured`; the simulation then
  made no more progress in simulated time, and the 900 s bound ended it with
  `credit-latency-netlist: no end after 900 s`, exit 1. The same run on the
  grade's own routed netlist passes in about 3 s.

8 Not checked
=============

- Timing of paths that touch the SRAMs and the SRAM part of power rest on the
  SRAM's typical-only view, and sign-off's DRC drew 47 of 234 windows.
- The IR drop's hot spot was found in sign-off's node voltages; no run
  moved the buffer to confirm that the drop falls with it.
- The bench faults were not rerun on the grade's RTL; the grade's bench is
  release 1.4.1's locked bench at 833 ps.
