.. ---------------------------------------------------------------------------
.. r33_wide.rst   runs 33 to 38, the wide-memory derivative
.. ---------------------------------------------------------------------------

=====================================================================
Runs 33 to 38: the wide-memory derivative built and signed off
=====================================================================

The wide-memory derivative is release 1.3's RTL with both patches and
eco/wide_memory.patch, which builds each bank on one fakeram_256x128,
synthesized at 1.0 ns and laid out from synthesis to GDS by release 1.0's
layout scripts with the derivative's settings (flow/grade_wide.tcl): every
signal pin from release 1.3's abstract, the two bank pairs of section 20.2
placed by flow/macros_wide.tcl, the trunk stops in the bank channels and the
bank gates from the RTL (dp_bam block specification, section 20). Every run
below used 8 threads. No file under rtl/, no bench file and no limit changed.

1 Before the trial
==================

One floorplan of the derivative was run before the plan was committed, on
the plan's first columns (west strip 47.36 um, pairs of section 20's first
draft). It stopped in the layout flow's check for constraints that match
nothing::

    [WARNING STA-0354] cell '*/fakeram_256x64' not found.

The SRAM derate of the common constraints named the 256x64 macro. It now
names both macros by pattern (`*/fakeram_256x*`), which matches exactly the
256x64 in the releases. That run's floorplan DEF was read for the power grid
only: the M5 straps run over the whole height of both channels and the M6
straps across the macros. The plan was then committed (d096382), reviewed
(W1 to W10) and corrected (c007c4e) before the trial.

Releases 1.0, 1.1 and 1.3 were rebuilt twice with the changed layout scripts
and constraints, and their routed DEFs came out byte-equal to run 26's
(c115c9c8..., 38dfcb2f..., d67dc24b...).

2 Run 33: the trial placement
=============================

Run 33 synthesized and placed the derivative at c007c4e, with scan flops,
clock gates, OCV and uncertainty, on the reviewed floorplan.

=====================================  ====================  =====================
figure (SS, mode func)                 run 33                release 1.0, run 23
=====================================  ====================  =====================
setup WNS, placed                      +23.0 ps              +131.3 ps
hold WNS, placed (before repair)       -2.8 ps               -3.2 ps
utilization at the floorplan           53.97%                54.00%
SLVT share, placed                     0.24%                 -
synthesis cells                        32,609                32,572
=====================================  ====================  =====================

The worst placed path runs from u_regs.tunnel_enable[1] into
u_bwmgr.request_total[11] through a chain of ten full adders of the
bandwidth manager, in the west strip. Its wires add under 1 ps::

    _49866_/SN (FAx1_ASAP7_75t_R)              849.5
    u_bwmgr.request_total[11]$_SDFFE_PP0P_/D   904.9 arrival, 927.9 required
                                               23.0 slack (MET)

The adder chain is what synthesis built for the derivative's netlist (-18.2
ps on u_bwmgr in its own estimate, -3.1 ps for release 1.0's), not a
floorplan effect, and it is within 5% of the period, so the floorplan stood.
The units landed where section 20.2 puts them: tunnel 0's FIFO in the band
north of tunnel 1's pair (median x = 114 um, y = 101 um), tunnel 1's in the
east strip (148 um, 41 um), the re-pacers by their read slots, the header
flags in the west strip and the band south of tunnel 0's pair. `signoff run
--early` on the placed DEF gave PARTIAL with 5 checks passed, and the
floorplan check (`make wide-check-floorplan`) passed every item: channels
13.014 um with the pins facing, west strip 31.27 um, 2.16 um and no row
between the pairs, east strip 42.74 um, 8,547 scan flops on 10 chains.

3 Run 34: the first routed derivative
=====================================

Run 34 built the clock tree, routed and streamed the GDS at c007c4e (make
wide-gds, 3 min), ran the sign-off command on it and then make wide-signoff
with every project check. Global routing ended
without overflow (the tightest gcell at 93%), and the router left no
violation. Every check passed but record, since the configuration had no
row in runs/signoff.csv yet::

    SIGNOFF FAIL dp_bam_wide (not signed off): 28 passed; failed: record;
    not applicable: frozen, antenna, rebuilt, levels, faults

The figures below set run 34 against the plan.

=====================================  ============================  ============================
figure (SS unless named)               run 34                        plan (section 20)
=====================================  ============================  ============================
setup WNS, func                        +73.4 ps (SS), +196.3 (TT),   at least as release 1.3's
                                       +263.9 (FF)                   +112.6 ps less 40 ps
setup WNS, shift                       +5,257.1 ps                   -
hold WNS                               +1.3 ps (shift FF), +9.5      0
                                       (func FF)
regional gates                         47.9 to 95.5 ps               50 to 130 ps
flop insertion by region (means)       311.3 to 328.5 ps             315 ps
SRAM clock pins                        303.9 to 322.9 ps             303 ps
core_clk skew                          27.7 ps (clock report), 23.9  about 25 ps
                                       (sign-off)
gated share                            99.76%                        99.8%
ingress gate enable, func              +73.4 ps                      +112.6 ps
tunnel gate enables, func              +171.0, +233.3 ps             at least +150 ps
bank gate enables, func                +219.4 to +303.6 ps           at least +150 ps
SLVT share                             1.21%                         -
power at TT, workload                  19.994 mW                     20.1 mW
macro power                            6.770 mW                      6.79 mW
static IR drop                         1.05% VSS, 0.85% VDD          0.6%, 1.2% at a cluster
=====================================  ============================  ============================

The worst setup path is the ingress gate's enable from sw_rx_valid, as in
release 1.3, now at +73.4 ps against +112.6 ps. The gate's clock arrives at
43.8 ps early (48.7 ps in release 1.3) and the port is launched at the
reference register's 344.0 ps late, as before. The difference is the enable
logic: release 1.3 took the switch port's term through the one OR gate that
release 1.1's ECO put beside the gate, while synthesis of the RTL builds it
as an input buffer, an inverter, AND4, AND5 and an inverter, 106 ps from the
port to ENA against 62.1 ps. The 1.2 GHz grade, also synthesized from the
RTL, has the same structure.

The worst hold, +1.3 ps at FF in mode shift, is a scan hop inside link FIFO 1
(words[9][54] QN to words[9][26] SI) on one leaf buffer. The flow's repair
had left it at +0.2 ps on its own extraction and kept its 10 ps margin on the
global routes, so extracted wires take about 10 ps from such hops.

Tunnel 0's flops sit 17 ps later than tunnel 1's (328.5 against 311.3 ps),
because its gate stands in its own channel at x = 55.6 um and its FIFO lies
60 to 85 um east in the north band. Its SRAM pins stay 21 ps before its
flops, which helps the macros' input hold; tunnel 1's even macro sits 11.6 ps
after its flops, and its input hold is met by hold buffers (the tree stage
found every one of the 556 SRAM input pins at +20.5 ps or more).

The IR drop peaks at two leaf buffers of tunnel 0's tree,
clkbuf_3_2__f__09072_ at (51.1, 97.7) um on VSS (7.32 mV) and
clkbuf_3_1__f__09072_ at (50.8, 55.9) um on VDD (5.92 mV), both at the west
edge of tunnel 0's channel, where the review (W8) expected a cluster. Outside
that channel no node drops more than 0.64% (4.50 mV on VSS, a FIFO flop at
(99.5, 82.6) um).

The project's check of the hand-off views (make wide-signoff) failed on two
lines, while every other project check passed::

    MISS  SS ahb_hrdata: model and block differ by 5.5 (setup) and -4.6 (hold) ps
    MISS  dp0_clk: model clock tree path 286.7 - 301.0 against the report's 310.8 - 312.4

4 Run 35: a buffer at each clock port
=====================================

dp0_clk's pin stands on the east edge at y = 67.1 um, and its first tree
buffer stood at (117.1, 93.2) um, 79 um away, midway to its tree in the band
north of tunnel 1's pair (release 1.3's stood 20 um from the pin). The top's
driver charges that net, which the timing model cannot carry, so the model's
clock tree path came out 11 ps under the clock report and the sign-off
command's arrival (311.6 ps). The tree stage now puts one BUFx12f at the pin
of each clock port but core_clk, where a grade sets clock_port_buffer (empty
for the releases, whose DEFs stay byte-equal). Run 35 rebuilt the tree and
the routes in the working tree ahead of 8ba4cf2. dp0_clk's model then read
292.4 to 307.2 ps against the report's 304.0 to 305.1 ps, and the sign-off
command passed every check but record (setup +98.7 ps, hold +3.5 ps, power
19.916 mW, IR 0.85%).

ahb_hrdata still missed, now by 6.8 ps. Its output buffers stood up to 10 um
from their pins (output3123 at x = 50.3 um for the pin at 40.7 um), since
tunnel 0's even macro, hanging from the north edge at 32.3 um, covered the
AHB pins there. Reading the model's arcs at the clock port's slew instead of
zero was tried on the check and made 21 other port groups miss by 5 to 6 ps,
so the check stayed as it was and the cause was taken to the floorplan.

5 Run 36: the pairs moved east
==============================

The west strip went to 45.63 um (share 0.27), so that tunnel 0's even macro
starts at 46.7 um from the die's west edge, clear of the AHB pins, and the
trunk stops moved with the channels (x = 69.9 and 118.5 um). The east strip
is then 28.4 um, under the 35 um that the plan had set after W2, and its
least width in the settings is 28 um. Run 36 placed and routed at 8ba4cf2
(5 min in all): placed setup +8.1 ps at SS (u_ingress.drop_packets[31], a
32-bit counter), tunnel 1's FIFO at +277.6 ps, every AHB output buffer under
its pin, routed with no overflow and no router violation. The sign-off
command passed every check but record, and the view check passed, with
ahb_hrdata within 0.4 ps. No ECO stage was needed.

=====================================  ==================  ==================  ==================
figure (SS unless named)               run 34              run 35              run 36
=====================================  ==================  ==================  ==================
setup WNS, func                        +73.4 ps            +98.7 ps            +73.3 ps
hold WNS                               +1.3 (shift FF)     +3.5 (shift FF)     +9.2 (func FF)
flops and SRAM pins                    303.9 to 331.6      305.0 to 333.7      301.1 to 319.7
regional gates                         47.9 to 95.5        48.0 to 95.6        48.6 to 98.4
core_clk skew, clock report            27.7                28.7                18.9
power at TT, workload                  19.994 mW           19.916 mW           19.983 mW
static IR drop, VSS                    1.05%               0.85%               0.77%
wire length                            211,765 um          213,478 um          239,634 um
view check                             2 misses            1 miss              pass
=====================================  ==================  ==================  ==================

Run 36's worst setup path is the ingress gate's enable from sw_rx_valid, as
in runs 34 and 35. The gate's clock arrives at 44.5 ps early and the port is
launched at the reference register's late arrival, as in release 1.3; the
difference from release 1.3's +112.6 ps is the enable logic, which synthesis
of the RTL builds as an input buffer, an inverter, AND4, AND5 and an inverter
(106 ps from the port to ENA in run 34) where release 1.3 kept the one OR
gate that release 1.1's ECO put beside the gate (62.1 ps). The 1.2 GHz
grade, also synthesized from the RTL, has the same structure.

The IR drop peaks at two leaf buffers of tunnel 0's tree, clkbuf_leaf_24
at (94.9, 102.1) um on VSS (5.41 mV) and clkbuf_leaf_25 at (94.9, 111.0) um
on VDD (4.75 mV), at the south-west corner of the band north of tunnel 1's
pair, beside the keep-out gap; in run 34 it had peaked in tunnel 0's channel
(7.32 mV). Power by group at TT: clock network 3.756 mW, sequential 8.190,
combinational 1.265, macros 6.772, of which leakage 0.527 mW in all.

6 Run 37: make signoff from a clean checkout
============================================

Run 37 was `make signoff` at 8 threads from a clean checkout of commit
8ba4cf2, with an empty build folder. It rebuilt release 1.0, the release 1.1
ECO, the release 1.3 bank gates, the 1.2 GHz grade and the derivative, ran
every project check on each and the sign-off command on the five
configurations, recording their figures. It took 101 min 48 s. No check
failed::

    SIGNOFF PASS dp_bam: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dp_bam_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dp_bam_bank: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dp_bam_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dp_bam_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv came out equal for the four earlier configurations and
gained the derivative's rows. The routed DEFs of releases 1.0, 1.1 and 1.3
are byte-equal to run 26's (c115c9c8..., 38dfcb2f..., d67dc24b...), the
grade's to run 28's (f8f8f174...) and the derivative's to run 36's
(8cbe97e9...). CI passed 22 of 22 steps on a clean clone with an empty home
folder in 11 min 48 s, beside run 37.

7 Run 38: the release run
=========================

Run 38 was `signoff run signoff/dp_bam_wide.toml --release` on run 37's build
at the tag commit d6cedb4 (v1.6). It took 10 min 32 s and gave SIGNOFF PASS
with nothing open, the recorded figures comparing equal::

    SIGNOFF PASS dp_bam_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

8 The credit-latency check on its bad routed netlist
====================================================

The bad input is the 1.2 GHz grade laid out from a copy with
tests/cases/credit_latency_three_stages.patch applied, whose three added
flops on the read flag have no reset. Before, `make credit-latency-netlist`
on it printed two errors and then ran until the 900 s bound::

    ERROR no credit grant on hop 8 after the enable
    ERROR no buffer read of tunnel 0 was measured
    credit-latency-netlist: no end after 900 s

Simulated time did advance (about 0.32 us a second of wall time, against a
1 ms watchdog), so the run was not stuck at one time: the unknown read flag
ran into the credit counters, the credit beat was unknown from 160 ns on and
ahb_hreadyout from about 6.3 us, and the bench waited for a ready that never
came. The check now ends as a failure at the first unknown credit beat after
reset and after 20,000 core cycles (a run takes about 15,000). On the same
netlist it fails in 1.6 s, exit 2::

    credit latency: FAIL, edge 193: credit beat unknown (valid x, hop 00X, count xxx)

With the beat check alone taken out it ends at the cycle bound in 49 s, and
tests/cases/credit_latency_bus_stuck.sed, a bus transfer that never ends,
reaches the cycle bound in 0.4 s on release 1.0's RTL. The good netlists of
releases 1.0, 1.1 and 1.3 still pass at 1.0 ns, and release 1.3's at 0.833
ns, each with 59 reads a tunnel at 3 core cycles.

9 Not checked
=============

- SRAM timing and power rest on the macro's typical-only view, and DRC was
  sampled (47 of 234 windows), as for the releases.
- The power at 2.4 mW a wide macro (section 20.5) is an estimate only.
- The clock report's count of macro pins behind each bank gate, which now
  follows the design's macro count, was not seen failing on a bad input.
- The bench faults of the earlier releases were not rerun on the
  derivative's RTL; its own bench run, coverage and mutants were.
- A write enable held at 1 on all four wide macros passes every bench run
  (signoff/pending, wide_mutant_survivors).
