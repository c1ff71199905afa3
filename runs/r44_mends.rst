.. ---------------------------------------------------------------------------
.. r44_mends.rst   run 44, release 1.8 built and signed off
.. ---------------------------------------------------------------------------

=========================================================
Run 44: release 1.8, the mended RTL, built and signed off
=========================================================

Releases 1.0 to 1.7 share three faults. Two tunnels enabled on one HopID
were each granted credits on it while tunnel 0 took every packet, so tunnel
0's buffer overflowed (964 of 1,920 words lost in the case that showed it).
The re-pacer held a due data slot for as long as the buffer held any entry,
so the link went without a word behind a run of other packets or at the start
of a stream. Mode shift held scan_en at 1 by case analysis, which stops every
edge at the kit's clock gates in the timer, so the shift hold of about 8,270
scan flops behind the gates was in no sign-off figure. Both RTL mends change
the netlist, so the block is built again from synthesis to GDS, with the
release 1.1 and 1.3 patches now part of the RTL, and the grade and both
derivatives from the same RTL (dp_bam block specification, section 22).

1 Mends and tests
=================

Each path of the credit unit now holds the HopID that it opened on (22
flops), opens only while no other path holds it, and closes on a HopID write
as on a disable. The re-pacer sends a due slot whose word has not arrived as
fill, an underrun, once the link FIFO holds 6 words or fewer as the core side
counts them (a 6-bit level register in each FIFO and one flop). Mode shift
leaves scan_en free, and the functional inputs and resets held still through
the shift are listed as crossings of that mode.

The bench gained the runs below, written from the specification and the
fault reports. Each failed on the RTL before the mends, at DEPTH 32 and 8::

    shared_hopid       ERROR 281.200 ns switch holds 564 credits for HopID 8, more
                       than the 512 entries of a buffer
                       ERROR 1617.636 ns dp0: word 1030 (packet 32) straight after
                       word 65, 964 words lost
    shared_hopid_join  ERROR 18144.530 ns credits held plus entries buffered exceed
                       512 after 490 of 532 credit beats, at most 686
    link_gaps          ERROR 10375.048 ns dp0_tx_valid low inside stream 4, at TU
                       position 0 after 0 data words of the TU, with video waiting
                       ERROR 20882.893 ns dp0_tx_valid low inside stream 10, at TU
                       position 1 after 0 data words of the TU

Sign-off takes twelve runs at most, so the three share one run
(shared_hopid+shared_hopid_join+link_gaps, 23 errors on the RTL before the
mends), and credits and credit_fault another, each part after a core reset
with both links drained. All twelve runs pass at DEPTH 32, at DEPTH 8 and at
the grade's 0.833 ns. CI now runs the bench at DEPTH 8 as well.

2 Attempts before run 44
========================

Two attempts of make signoff on clean clones were stopped before run 44,
each once its faults were read. The first, at 0c1e385, failed the sign-off
command's design check at once::

    FAIL  design       13 of 14 items passed
            fail bench/runs: 15 runs (at most 12)

The new runs then shared runs with older ones, as section 1 gives. The second,
at 1de23ee, built the block and the wide-memory derivative and ran their
checks, with these faults:

- The crossings check failed in mode shift on 6,119 paths from the
  functional inputs and resets to the flops, which case analysis on scan_en
  had cut before. They are held still by the tester through the shift, and
  are now listed as crossings of mode shift alone, scheme other.
- The block's bench caught 25 of 30 mutants (83.3%, bar 85%). Mutant 2, bit 1
  of the path state stuck at 0 in the idle test, let a waiting path open
  while the other was still closing. Both shared-HopID parts now hand the
  HopID over by a disable, and the switch model fails a grant on a HopID
  less than 16 cycles after its path clear, which the mutant breaks (credits
  granted 3 cycles after the clear).
- The block's view check missed the dp0_clk insertion of the timing model,
  296.9 to 312.8 ps against the clock report's 315.8 to 319.1 ps at the top's
  driver. The block's clock ports other than core_clk now drive a buffer at
  the pin, as the derivatives' do.
- The wide-memory derivative's scan check traced chain 5 as broken at a
  CKINVDCx20 that timing repair put on it, and the floorplan check counted
  its 1,239 flops as off every chain. Both scripts now take CKINVDC cells for
  inverters, and the chain shifted clean.

3 Run 44
========

Run 44 was make signoff from a clean checkout of d61aa86, at 7 threads, with
the block and the grade in one stream and both derivatives in another beside
it. Every configuration gave SIGNOFF PASS, and every project check passed.

The figures below are at SS in mode func unless named, with release 1.3's,
the grade's and both derivatives' of runs 21 to 41 beside them in the release
history.

=====================================  ===========  ===========  ===========  ===========
figure                                 block        grade        wide         compact
=====================================  ===========  ===========  ===========  ===========
setup WNS, ps                          +62.4        +40.4        +60.1        +65.5
hold WNS, ps (every mode and corner)   +9.8         +10.4        +9.9         +9.0
hold WNS in mode shift at FF, ps       +9.8         +10.4        +9.9         +9.0
cells after synthesis                  32,731       32,903       32,730       32,730
cells placed                           36,847       37,184       36,790       37,175
utilization at the floorplan           54.12%       54.18%       54.06%       65.10%
core_clk skew, clock report, ps        24.7         24.8         15.3         21.3
regional gates, ps                     48.4-97.5    72.2-124.6   48.4-99.2    46.7-92.7
power at TT on the workload, mW        26.91        29.04        20.20        20.10
static IR drop, VSS                    0.89%        1.05%        0.80%        0.96%
mutants caught, all / control          26 / 19      26 / 19      27 / 19      27 / 19
=====================================  ===========  ===========  ===========  ===========

The sign-off command's verdict lines of the block::

    PASS  crossings    13 of 13 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    SIGNOFF PASS dp_bam: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The worst setup path of each configuration still runs from sw_rx_valid to
the ingress gate's enable. The block's +62.4 ps is 50 ps under release
1.3's +112.6 ps, whose gate enable came from an ECO on a layout built without
it; the path was not taken further, since it meets the bar. The worst hold
path of the block is a shift path at FF behind a clock gate, which the
constraints now time.

The block's pins keep release 1.3's edges, layers and groups, but the pin
placer put them at other places along the edges for the new netlist, so a
top routed to release 1.3's abstract must be routed again. The grade and the
wide-memory derivative keep the block's pins, with none moved, and the
compact derivative the wide-memory derivative's sides, layers and order;
doc/compact_pins.txt was written again from run 44.

4 Run 45: the release run
=========================

Run 45 was the release run of signoff/dp_bam.toml on run 44's build at
commit 480a5cb, with the recorded figures of run 44 committed. It gave
SIGNOFF PASS with nothing open, in 30 minutes beside a CI trial::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dp_bam: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults

CI first failed the grade's and the derivatives' placements on clean clones
at 480a5cb and after, since they read the block's abstract from its views
folder, whose rule never starts the layout flow, and CI had only placed the
block. They now read a copy of the abstract in build/abstract, made after
the block's routed layout. CI then passed 25 of 25 steps on a clean clone of
7d8d9c7 with an empty home folder, in 20 min 22 s, and its placed DEFs of the
grade and both derivatives, and the block's abstract, came out byte-equal to
run 44's.

5 Not checked
=============

- The link FIFO's reserve rests on analysis and on simulation without
  metastability. A reserve of 4 already kept the link fed in every simulated
  case, so no run shows the margin, and mutants 5 and 28, which move the
  reserve by one or two words, survive.
- The bench takes the clear beat that a HopID write sends but does not
  check that no credit is left on a HopID that no path holds.
- The link_first_access run fails in the four-state simulator (29 errors in
  the bench's own check of its driver) and passes in Verilator, which
  sign-off uses. The same holds on the RTL before the mends.
- The SRAM timing and power rest on the macro's typical-only view, and the
  macro power on the specification's 1.2 mW a macro.
- The sign-off command's DRC ran its deck on a sample of the die's windows.
