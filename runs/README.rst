.. ---------------------------------------------------------------------------
.. README.rst   table of dp_bam implementation runs
.. ---------------------------------------------------------------------------

====
Runs
====

Each run that decided something has a record beside this table. Slack is at
the SS corner in mode func, in ps. Area is standard-cell area without macros.
Hold is the worst hold slack. A dash marks a figure the stage does not give.

The runs are listed below in the order in which they were made.

====  ==========  =========================  ======  =======  ======  ========  =====  =========  ============================
run   commit      stage reached              WNS     TNS      hold    overflow  DRC    area um2   record
====  ==========  =========================  ======  =======  ======  ========  =====  =========  ============================
1     749eddb     synthesis, DEPTH 8-32      0       0        -       -         -      4,671      r01_depth.rst
2     a00d345     placement                  +57.5   0        -3.7    0         -      5,304      r02_trial_place.rst
3     25c1bf4*    GDS, sign-off FAIL (3)     +158.8  0        +8.8    0         0      -          r03_first_pass.rst
4     fe84c26*    GDS, sign-off FAIL (1)     +150.5  0        +10.0   0         0      -          r03_first_pass.rst
5     23a5e8a     GDS, SIGNOFF PASS          +153.0  0        +9.5    0         0      5,750      r03_first_pass.rst
6     2069ea2     GDS, SIGNOFF PASS          +153.0  0        +9.5    0         0      5,750      r03_first_pass.rst
7     46271c9     own checks, bad inputs     -       -        -       -         -      -          r07_own_checks.rst
8     a9770d6     GDS, fresh clone, PASS     +153.0  0        +9.5    0         0      5,750      r03_first_pass.rst
9     3569d2e*    GDS, sign-off trial        +166.3  0        +9.9    0         0      5,751      r09_closure.rst
10    3b76508*    routed, guide trial        +135.9  0        +1.0    1         -      -          r09_closure.rst
11    cd3e23a     GDS, PASS, views FAIL      +166.3  0        +9.9    0         0      5,751      r09_closure.rst
12    0f7d10c     GDS, SIGNOFF PASS          +166.3  0        +9.9    0         0      5,751      r09_closure.rst
13    6ac3e85     release run, PASS          +166.3  0        +9.9    0         0      5,751      r13_release.rst
14    289b0e0     1.0 and ECO, both PASS     +113.8  0        +9.9    0         0      5,752      r14_eco.rst
15    5c12aee     1.0 and ECO, both PASS     +113.8  0        +9.9    0         0      5,752      r14_eco.rst
16    7c4481c     ECO release run, PASS      +113.8  0        +9.9    0         0      5,752      r16_release.rst
17    86c741e     recovery, FAIL (goals)     +54.7   0        +10.0   0         0      5,711      r17_recovery.rst
18    e09b993     1.0-1.2, recovery OPEN     +54.7   0        +10.0   0         0      5,711      r17_recovery.rst
19    bb5b573     recovery release, FAIL     +54.7   0        +10.0   0         0      5,711      r17_recovery.rst
20    8a11ce1*    bank gates, goals FAIL     +114.1  0        +10.0   0         0      5,753      r20_bank_gating.rst
21    31a8d77     1.0, 1.1, 1.3, all PASS    +112.6  0        +10.0   0         0      5,753      r20_bank_gating.rst
22    e3d8ce5     1.3 release run, PASS      +112.6  0        +10.0   0         0      5,753      r20_bank_gating.rst
23    c313d39     1.4 bench, all PASS        +112.6  0        +10.0   0         0      5,753      r23_bench.rst
24    f868e26     1.4 release run, PASS      +112.6  0        +10.0   0         0      5,753      r23_bench.rst
25    c5760e5     1.2 GHz grade, placement   +50.6   0        -5.1    -         -      5,495      r25_fast_trial.rst
26    d3a2c85     1.4.1 bench, all PASS      +112.6  0        +10.0   0         0      5,753      r26_bench.rst
27    f4a81e2     1.4.1 release run, PASS    +112.6  0        +10.0   0         0      5,753      r26_bench.rst
28    ae68226     grade routed, sign-off     +35.1   0        +9.9    0         0      5,741      r28_fast_grade.rst
29    b775721     grade tree, offsets        -       -        -       0         -      -          r28_fast_grade.rst
30    c8153a0     grade fast-signoff, PASS   +35.1   0        +9.9    0         0      5,741      r28_fast_grade.rst
31    ebe9dee     all four, all PASS         +35.1   0        +9.9    0         0      5,741      r28_fast_grade.rst
32    106c789     1.5 release run, PASS      +35.1   0        +9.9    0         0      5,741      r28_fast_grade.rst
33    c007c4e     wide-memory, placement     +23.0   0        -2.8    -         -      5,753      r33_wide.rst
34    c007c4e     wide routed, sign-off      +73.4   0        +1.3    0         0      5,720      r33_wide.rst
35    8ba4cf2*    wide clock port buffers    +98.7   0        +3.5    0         0      5,748      r33_wide.rst
36    8ba4cf2     wide pairs east, sign-off  +73.3   0        +9.2    0         0      5,723      r33_wide.rst
37    8ba4cf2     all five, all PASS         +73.3   0        +9.2    0         0      5,723      r33_wide.rst
38    d6cedb4     1.6 release run, PASS      +73.3   0        +9.2    0         0      5,723      r33_wide.rst
39    80a4782     compact, placement         +67.4   0        -5.4    0         -      5,585      r39_compact.rst
40    80a4782*    compact routed, sign-off   +85.5   0        +9.4    0         0      5,742      r39_compact.rst
41    ee7b712*    compact corrected, PASS    +81.1   0        +5.4    0         0      5,729      r39_compact.rst
42    760777e     all six, all PASS          +81.1   0        +5.4    0         0      5,729      r39_compact.rst
43    83a1dfa     1.7 release run, PASS      +81.1   0        +5.4    0         0      5,729      r39_compact.rst
44    d61aa86     1.8, all four, all PASS    +62.4   0        +9.8    0         0      5,756      r44_mends.rst
45    480a5cb     1.8 release run, PASS      +62.4   0        +9.8    0         0      5,756      r44_mends.rst
====  ==========  =========================  ======  =======  ======  ========  =====  =========  ============================

Runs 3 and 4 give the router's extracted slack, runs 5 and 6 the sign-off
command's. A star marks a run on a working tree ahead of its commit. Run 3 had
the make signoff target not yet committed. Run 4 had the changes of commits
47fe333 to f9187d7, with the hresetn crossing entry still without its target.
Runs 9 and 10 were trials on working trees. Run 9's sign-off run passed every
check but the comparison with the recorded figures of run 6, which the new
constraints changed. Run 10 stopped after routing, with the router's extracted
slack and its global-route overflow. Run 11 gave SIGNOFF PASS, and its view
check failed on the shift SDC. Run 12 passed every step of `make signoff`, and
run 13 is the release run on its build, at commit 6ac3e85, tagged v1.0. Runs
14 and 15 rebuilt release 1.0 and applied the release 1.1 ECO on it, and their
figures are those of the ECO design. Run 15 added a bench test for a mutant
that run 14's draw left, and run 16 is the release run of the ECO
configuration on its build, at commit 7c4481c, tagged v1.1. Run 17 was the
first sign-off of the release 1.2 recovery on a working build, whose goals
failed on the count of rerouted nets, not yet listed. Run 18 rebuilt all three
releases from a clean checkout. Releases 1.0 and 1.1 gave SIGNOFF PASS, and the
recovery SIGNOFF OPEN, with two of its goals missed and listed in
signoff/pending. Their figures are those of the recovered design. Run 19 is
the release run of the recovery's configuration on run 18's build, at commit
bb5b573, tagged v1.2, which failed on the release bar that allows nothing open.
Runs 20 to 22 are release 1.3. Run 20 was the first sign-off of the bank
gates on the working build of commit 8a11ce1 with the stage's fixes of its
first layout run, and failed one of its goals, the count of rerouted nets.
Run 21 rebuilt releases 1.0, 1.1 and 1.3 from a clean checkout of commit
31a8d77, and all three gave SIGNOFF PASS. Its figures are those of release
1.3. Run 22 is the release run of the release 1.3 configuration on run 21's
build, at the commit tagged v1.3. Release 1.2 is not carried forward, and its rows of runs/signoff.csv
went with its configuration. Run 23 is release 1.4, which changed the bench
alone: `make signoff` from a clean checkout of commit c313d39 rebuilt the
three releases with layouts equal to run 21's and gave SIGNOFF PASS for all
three. Run 24 is the release run of the release 1.3 configuration on run 23's
build, at the commit tagged v1.4. runs/signoff.csv holds the figures that runs 21 and 23 recorded, equal
in both, for the three configurations, dp_bam, dp_bam_eco and dp_bam_bank.
Run 25 is the trial of the 1.2 GHz grade, release 1.3's RTL synthesized and
placed at 833 ps, and stops at placement. Its slack is placed slack at the
planned clock arrivals, its hold is before repair and its area is placed
standard-cell area. Run 26 is release 1.4.1, which changed the bench alone:
`make signoff` from a clean checkout of commit d3a2c85 rebuilt the three
releases with layouts equal to run 23's and gave SIGNOFF PASS for all three.
Run 27 is the release run of the release 1.3 configuration on run 26's build,
at the commit tagged v1.4.1. Runs 28 to 32 are the 1.2 GHz grade, release
1.5: run 28 is its first routed layout with the sign-off command, which
passed every check but record; run 29 built its tree again with the insertion
offsets read in run 28 and was judged by the clock report alone, so its row
has no timing; run 30 is make fast-signoff on run 28's layout, which recorded
the grade's row of runs/signoff.csv; run 31 is make signoff from a clean
checkout of commit ebe9dee, which rebuilt the four configurations, gave
SIGNOFF PASS for each, the layouts of 1.0, 1.1 and 1.3 byte-equal to run
26's and the grade's to run 28's; run 32 is the release run of the grade's
configuration on run 31's build, at the commit tagged v1.5. Their figures are
the grade's, at 833 ps. Runs 33 to 38 are the wide-memory derivative, release 1.6, and
runs 39 to 43 the compact derivative, release 1.7: run 39 is its trial
placement and global route, whose slack is placed and whose hold is before
repair; run 40 its first routed layout with make compact-signoff, which
passed the sign-off command and missed the view check; run 41 the layout
after its corrections, which passed every check; run 42 `make signoff` from a
clean checkout of commit 760777e, which rebuilt the six configurations, gave
SIGNOFF PASS for each, the layouts of 1.0, 1.1, 1.3, the grade and 1.6
byte-equal to run 37's and the derivative's to run 41's. Its row gives the
derivative's figures; run 43 is the release run of the derivative's
configuration on run 42's build, at the commit tagged v1.7.
Run 44 is `make signoff` from a clean checkout of commit d61aa86, release
1.8, which built the block, the grade and both derivatives from the mended
RTL and gave SIGNOFF PASS for each; its row gives the block's figures. Two
attempts before it were stopped, as its record says. Run 45 is the release
run of the block's configuration on run 44's build, at commit 480a5cb.
The verdict lines of
run 6 are below::

    PASS  slack        42 of 42 items passed
    PASS  crossings    10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS dp_bam: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record
