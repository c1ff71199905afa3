.. ---------------------------------------------------------------------------
.. r39_compact.rst   runs 39 to 43, the compact derivative
.. ---------------------------------------------------------------------------

=====================================================================
Runs 39 to 43: the compact derivative built and signed off
=====================================================================

The compact derivative is release 1.6's design, the same RTL, patches and
bench, laid out in an outline of its own at 65% starting utilization by
release 1.0's layout scripts with the derivative's settings
(flow/grade_compact.tcl): release 1.6's pins scaled to the new edges, both
bank pairs in the middle of the core's height, the trunk stops in the west
strip and the bank channels (dp_bam block specification, section 21). Its
synthesis is byte-equal to release 1.6's apart from the source paths. Every
run below used 8 threads. No file under rtl/, no bench file and no limit
changed.

1 Before the trial
==================

The plan (section 21) was committed at cab3c99 and reviewed before any
layout run; findings C1 to C8 were fixed in the plan at aa271e3. The layout
scripts gained the derivative's options (centred bank rows, pins scaled from
an abstract), each off by default. Releases 1.0, 1.1 and 1.3, the grade and
release 1.6 were rebuilt with the changed scripts, and their routed DEFs
came out byte-equal to run 37's (c115c9c8..., 38dfcb2f..., d67dc24b...,
f8f8f174..., 8cbe97e9...).

2 Run 39: the trial placement
=============================

Run 39 placed the derivative at 80a4782 with scan flops, clock gates, OCV
and uncertainty, on the reviewed floorplan, and routed it globally. The
floorplan script computed the outline from the synthesis: 408 rows and 2,850
sites, a core of 153.900 x 110.160 um and a die of 156.060 x 112.320 um
(17,528.7 um2), with 92.1 um2 of taps, at 65.00%.

=====================================  ====================  =====================
figure (SS, mode func)                 run 39                release 1.6, run 36
=====================================  ====================  =====================
setup WNS, placed                      +67.4 ps              +8.1 ps
hold WNS, placed (before repair)       -5.4 ps               -
global route overflow                  0                     0
tightest gcell                         114%, 0.4% of the     -
                                       die over 100%
utilization at the floorplan           65.00%                53.97%
=====================================  ====================  =====================

The worst placed path ends in the credit unit (u_credit.pending[0][9]).
Every unit landed where the plan put it: the west units in the west strip
(centroids at x 9 to 30 um), tunnel 0's re-pacer in the north band (centroid
63, 96 um), both FIFOs in the east strip (centroids at x 129 and 130 um,
y 86 and 26 um), each buffer around its channel. The tightest gcell lay at
the west edge of tunnel 0's odd macro, at the top of its read data pins,
where the read bits leave the channel; no mouth overflowed. The placed setup
and the global route met the plan's bar, and the floorplan stood. The
outline was then frozen by value in the settings; the placement with the
frozen outline came out byte-equal.

3 Run 40: the first routed derivative
=====================================

Run 40 built the derivative to GDS and ran make compact-signoff on it, at
80a4782 with the frozen outline. The sign-off command gave SIGNOFF PASS
(28 checks passed), and every project check passed but the view check,
which missed twice::

    MISS  abstract size: 156.060 x 112.320, expected 171.234 x 123.120
    MISS  abstract pin edge, layer, place: 415 of 419, expected all
       dp1_tx_data[12]: M4 at (155.976, 53.952), expected M4 on the right
       edge between 0.03 and 0.48 of it

The first miss is the check's: it took the die from the specification's
table of release 1.0. It now takes a derivative's die as an option, which
make compact-signoff gives (156.060 x 112.320 um). The second is the pin
script's. Release 1.6 packs the dp1 pins two M4 tracks apart, which scales
to 1.8 tracks, and the two-track rule pushed the run of 75 pins 0.4 um up,
past the end of its group (48% of the edge). The pin script now moves such
a run back, pin by pin, to the group's end, keeping the order and two
tracks.

The clock report put tunnel 1's SRAM clock pins at 307.1 and 323.5 ps,
20 ps over the target of 303 ps, where the plan reads the offsets again
from 10 ps. The offsets were right (each branch came out 10 to 12 ps under
its estimate, against 13 planned), but the estimate itself overshot:

    branch             before      after   pads
    tunnel1_even        309.5      335.7      1

The branch's last pad had been swapped to LVT to come nearer its target,
and the final choice of threshold voltage began from RVT as the best, so a
pad that no other voltage bettered went back to RVT. The choice now begins
from the pad's own voltage. Releases 1.0, the grade and release 1.6 rebuilt
with the fix byte-equal to run 37, so the fault had not struck them.

4 Run 41: the derivative as built
=================================

Run 41 built the derivative again with the three corrections, at ee7b712
with a working tree ahead of it in documents and CI only, and ran make
compact-signoff on it. The sign-off command gave SIGNOFF PASS (28 checks
passed), and every project check passed, the view check included. The
moved dp1 pins changed the placement, whose worst placed slack fell to
+18.4 ps (tunnel 1's read slot, at the macro's read data); the routed
design keeps +81.1 ps.

=========================================  ====================  ====================
figure (SS, mode func unless named)        run 40                run 41
=========================================  ====================  ====================
setup WNS                                  +85.5 ps              +81.1 ps
hold WNS                                   +9.4 ps (shift FF)    +5.4 ps (shift FF)
flops, by region                           303.9 to 324.6 ps     297.4 to 322.8 ps
SRAM clock pins                            295.9 to 323.5 ps     296.3 to 301.7 ps
regional gates                             45.9 to 92.0 ps       46.8 to 91.7 ps
core_clk skew, clock report                28.6 ps               26.6 ps
ingress gate enable                        +85.5 ps              +81.1 ps
static IR drop, VSS / VDD                  1.03% / 0.83%         0.93% / 0.85%
power at TT on the workload                20.069 mW             19.955 mW
view check                                 2 misses              pass
pins against release 1.6                   0 differences         0 differences
=========================================  ====================  ====================

The worst hold path runs from scan_in[5] to the scan input of a word of
tunnel 1's link FIFO in mode shift at FF, through its input buffer and two
hold buffers. The worst VSS node is a leaf buffer of tunnel 0's FIFO tree
at (149.1, 101.5) um, in the north-east of the east strip, where the plan's
local case put it. The tightest gcell of the global route (87% after
routing) lies at the top of tunnel 0's odd macro's read data pins.

Bad inputs, each run once and seen failing:

- Release 1.6's placed layout under the derivative's floorplan check
  (check_floorplan.py --grade compact) fails seven items, the utilization
  (53.97% against 65 +- 1), the die area (21,082.3 um2 against 17,300 to
  17,650), the four middle rows and the east strip.
- make compact-abstract's comparison fails on tests/cases/
  compare_abstract_order_side.sed (la_up on the south edge, on M5) and on
  tests/cases/compare_abstract_order_swap.sed (la_gen and la_up exchanged,
  at place 156 of the west edge), applied to the derivative's abstract.
- The clock report's count of macro pins behind each bank gate, which
  follows the design's macro count since release 1.6, fails on
  tests/cases/clock_report_bank_gate_two_macros.sed, applied to release
  1.6's routed DEF::

      FAULT g_tunnel\[0\].u_buffer.u_even_gate.u_icg drives 2 macro clock pins, expected 1
      FAULT g_tunnel\[0\].u_buffer.u_odd_gate.u_icg drives 0 macro clock pins, expected 1

5 Run 42: make signoff from a clean checkout
============================================

Run 42 was `make signoff` from a clean checkout of commit 760777e, with an
empty build folder, at 8 threads. It rebuilt releases 1.0, 1.1 and 1.3, the
1.2 GHz grade, release 1.6 and the compact derivative from committed files,
ran every project check on each, and gave SIGNOFF PASS for all six
configurations, with no step failing, in 142 min 21 s. CI trial runs shared
the machine for its first ten minutes. runs/signoff.csv came out unchanged:
the figures of the five earlier configurations equal their rows, and the
derivative's equal run 41's. make layout-digest gave:

====================  ==================================  ==================================
layout                routed DEF                          GDS, dates zeroed
====================  ==================================  ==================================
release 1.0           c115c9c8a47b5b25cd20093b132421d0    8fd79a14a96fbf02b54b6f1cf29eaf1d
release 1.1           38dfcb2ffe9d470a6396bceb0e017ab6    df698227f205fc645bd0de60a8361946
release 1.3           d67dc24b28594f55b876b54a7305d04f    82a88b178d2de6f07b808f6d90a1deb5
1.2 GHz grade         f8f8f174c6f1cbc53600a9741502c9d0    8d20b49915caeb8af8863dd44c39b165
release 1.6           8cbe97e9fb3a7ba2041595c468379148    c9f3eeeb4f692fd5bcc112a8a6676ec3
compact derivative    8895fc00e9225fa0f7bd4d47933865d2    ddef73e2958789535e4d7bf734a3bd0c
====================  ==================================  ==================================

The first five are byte-equal to run 37's, and the derivative's to run
41's. The commits after 760777e add the pin list (a make target and an
option of the abstract comparison) and documents; none touches the layout
flow, the constraints or a configuration.

CI passed 26 of 26 steps on clean clones with an empty home folder: in 17
min 0 s on ee7b712 with its steps one after another, beside run 41, and in
10 min 6 s on 760777e with the bench runs and the early sign-off runs side
by side, beside run 42.

6 Run 43: the release run
=========================

Run 43 was the release run of signoff/dp_bam_compact.toml on run 42's build
at commit 83a1dfa, tagged v1.7, at 8 threads. It gave SIGNOFF PASS with
nothing open, under the release bars, in 9 min 35 s::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dp_bam_compact: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The recorded figures of run 41 compared equal. CI passed 26 of 26 steps on
a clean clone of the tag with an empty home folder, in 12 min 26 s beside
run 43.

7 Not checked
=============

- The SRAM timing and power rest on the macro's typical-only view with its
  derate, and the macro power on the specification's 1.2 mW a macro; the
  2.4 mW case of section 21.4 is an estimate only.
- The sign-off command's DRC ran its deck on 39 of the die's 192 windows.
- The write enable held at 1 on all four macros, which passes release 1.6's
  bench, was not run again on the derivative, whose RTL and bench are the
  same.
- The IR drop was judged routed only, not on the trial placement.
