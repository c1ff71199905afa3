..
   ----------------------------------------------------------------------------
   history.rst   release history of dp_bam
   ----------------------------------------------------------------------------

======================
dp_bam release history
======================

Every release of dp_bam is built from this repository and tagged in it. The
core outline is 169.074 x 120.960 um (die 171.234 x 123.120 um, 21,082 um2),
as dp_bam block specification, section 11.1 gives it, and DEPTH is 32.
Releases 1.0 to 1.7 build the RTL frozen at commit 346f8a3. Release 1.1 is an
ECO on release 1.0's routed database, and release 1.3 one on release 1.1's.
The 1.2 GHz grade and the wide-memory derivative are built anew from
synthesis to GDS, each in place of release 1.3, and the compact derivative is
release 1.6's design built anew in an outline of its own. Release 1.8 mends
three faults that they share, and builds the block, the grade and both
derivatives anew from its RTL.

----------
1 Releases
----------

The releases are listed below with their tags and commits.

=======  ================  ====================================================  ====================
release  tag               change                                                state
=======  ================  ====================================================  ====================
1.0      v1.0 (6ac3e85)    the design from RTL to GDS                            signed off
1.1      v1.1 (7c4481c)    beats sent without credit are counted, by an ECO on   signed off
                           1.0
1.2      v1.2 (bb5b573)    power and area recovery on 1.1                        not signed off, not
                                                                                 carried forward
1.3      v1.3 (e3d8ce5)    SRAM bank clock gating, by an ECO on 1.1              signed off
1.4      v1.4 (f868e26)    the testbench completed, bench only, the layouts of   signed off
                           1.0, 1.1 and 1.3 unchanged
1.4.1    v1.4.1 (f4a81e2)  the testbench at any core period, its weaknesses      signed off
                           closed, bench only, the layouts unchanged
1.5      v1.5 (106c789)    the 1.2 GHz grade, with core_clk at 833 ps and        signed off
                           release 1.3's function, outline and pins, built from
                           synthesis to GDS, in place of 1.3
1.6      v1.6 (d6cedb4)    the wide-memory derivative, with four                 signed off
                           fakeram_256x128 in place of eight 256x64 and release
                           1.3's function, outline and pins at 1.0 GHz, built
                           from synthesis to GDS, in place of 1.3
1.7      v1.7 (83a1dfa)    the compact derivative, release 1.6's design in an    signed off
                           outline of its own at 65% starting utilization (die
                           17,528.7 um2), built from synthesis to GDS
1.8      v1.8              one path per HopID, the link fed from every due       signed off
                           slot, shift hold timed behind the clock gates; the
                           block, the grade and both derivatives built from
                           synthesis to GDS
=======  ================  ====================================================  ====================

-------------
2 Release 1.8
-------------

2.1 Status
~~~~~~~~~~

Release 1.8 mends three faults that releases 1.0 to 1.7 share, and builds
the block, the 1.2 GHz grade and both derivatives anew from the mended RTL.
Run 44 (``make signoff`` from a clean checkout of commit d61aa86) gave SIGNOFF
PASS for all four, with every project check passing, in 104 minutes. Every
target of the requirements is met, and the figures are in the README's
table. The open items stand in signoff/pending: the mutant survivors, the
scan_mode branch, the block's pins, which moved along their edges from
release 1.3's places, and three weaknesses of the bench and of the link
FIFO's reserve that no run shows. The README's picture is release 1.8's
layout.

2.2 Changes
~~~~~~~~~~~

Two tunnels enabled on one HopID were each granted credits on it while
tunnel 0 took every packet, so the switch could send more beats than tunnel
0's buffer holds. Each credit path now holds the HopID that it opened on,
opens only while no other path holds it, and closes on a HopID write as on a
disable, with its clear beat on the old HopID (dp_bam interface, sections
2.4 and 3). The re-pacer held a due data slot for as long as the buffer held
any entry, so the link went without a word behind a run of other packets or
at the start of a stream. A due slot whose word has not arrived now goes out
as fill, an underrun, once the link FIFO holds 6 words or fewer (sections 4.2
and 4.3, and dp_bam block specification, section 3.3). Mode shift held scan_en
at 1, which stops every edge at the kit's clock gates in the timer, so the
shift hold of the flops behind the gates was not timed at sign-off. The
constraints of mode shift now leave scan_en free.

The RTL carries the release 1.1 and 1.3 patches, and the block is built from
synthesis to GDS by release 1.0's layout scripts, with the bank gates from
the RTL and a buffer at each clock port other than core_clk. The grade and
the wide-memory derivative take their pins from the block's abstract. The
bench gained three checks, which failed on the RTL before the mends, and
runs at DEPTH 8 in CI. The runs are in runs/r44_mends.rst, the build in dp_bam
block specification, section 22, and what changes for chip integration in
dp_bam integration notes, section 15.

-------------
3 Release 1.7
-------------

3.1 Status
~~~~~~~~~~

Release 1.7, the compact derivative, puts release 1.6's design, with its
RTL, patches, bench and macros unchanged, into an outline of its own at 65%
starting utilization: die 156.060 x 112.320 um (17,528.7 um2, 17% under
21,082.3), at 1.0 GHz. Run 42 (``make signoff`` from a clean checkout of commit
760777e) rebuilt the six configurations, ran every project check on each,
which passed, and gave SIGNOFF PASS for all six. The routed DEFs of releases
1.0, 1.1, 1.3, the grade and release 1.6 are byte-equal to run 37's, and the
derivative's to run 41's. Every target of the requirements is met. Release
1.7 is tagged v1.7 (83a1dfa), on which the release run of the derivative's
configuration (run 43) gave SIGNOFF PASS with nothing open. Its open items
are release 1.6's: the mutant survivors 5 and 98 and the scan_mode branch
(signoff/pending).

The routed derivative is drawn below, in doc/img/dp_bam_compact_route.png.

.. figure:: img/dp_bam_compact_route.png
   :alt: routed dp_bam, compact derivative

   The compact derivative's routed layout, from run 41 (commit ee7b712),
   drawn by ``make compact-picture``: the four 256x128 macros in the middle
   of the core's height, as two facing pairs back to back, the west units in
   the narrow west strip, both link FIFOs in the east strip beside the dp
   pins, and the bands above and below the macros. Run 42 (commit 760777e)
   rebuilt this layout byte-equal.

3.2 Changes
~~~~~~~~~~~

The derivative's settings are flow/grade_compact.tcl, which reads release
1.6's first. The outline is frozen at the figures that the trial's floorplan
computed from the synthesis. Release 1.6's pins are scaled to the new edges
in their order, and both bank pairs stand in the middle of the core's
height, so that rows lie under the AHB pins on the north edge and the scan
pins on the south. The trunk stops stand in the west strip and in the bank
channels. Power at TT on the workload is 19.955 mW (release 1.6: 19.983 mW),
and the static IR drop 0.93% on VSS.

The layout flow gained two corrections on the way, neither of which moves an
earlier release: the last pad of a clock branch keeps its own threshold
voltage unless another comes nearer, and a dense run of scaled pins moves
back within its group. The CI runs its bench and early sign-off steps side
by side. The plan, its review (items C1 to C8, all closed) and the derivative
as built are in dp_bam block specification, section 21, the runs in
runs/r39_compact.rst, and what changes for chip integration in dp_bam
integration notes, section 14. The targets and the derivative's figures are
in the README's table.

-------------------------------------
4 Release 1.6, wide-memory derivative
-------------------------------------

4.1 Status
~~~~~~~~~~

Release 1.6, the wide-memory derivative, is signed off. The derivative keeps
each tunnel's 512 entries in two fakeram_256x128 macros, one a bank, in place
of four 256x64, with release 1.3's function, outline and pins at 1.0 GHz,
built anew from synthesis to GDS. Run 37 (``make signoff`` from a clean
checkout of commit 8ba4cf2) rebuilt releases 1.0, 1.1 and 1.3, the 1.2 GHz
grade and the derivative, ran every project check on each, which passed, and
gave SIGNOFF PASS for all five configurations. The derivative's configuration
is signoff/dp_bam_wide.toml. The routed DEFs of releases 1.0, 1.1, 1.3 and the
grade are byte-equal to run 31's, and the derivative's to run 36's. Every
target of the requirements is met. Release 1.6 is tagged v1.6, on which the
release run of the derivative's configuration (run 38) gave SIGNOFF PASS with
nothing open. The derivative's open items are its mutant survivors and one
branch that the locked bench does not reach, as release 1.3's, and a fault of
the write enables that no bench run sees (signoff/pending). Release 1.5, the
1.2 GHz grade, stays signed off as run 31 left it.

The routed derivative from run 36 (commit 8ba4cf2) is drawn in
doc/img/dp_bam_wide_route.png by ``make wide-picture``. The picture shows
tunnel 0's two 256x128 macros hanging from the north edge and tunnel 1's
standing on the south edge, each pair facing its bank channel, the ingress and
manager logic in the west strip, tunnel 0's re-pacer and link FIFO in the band
north of tunnel 1's pair and tunnel 1's in the east strip, with cell density
shaded.

4.2 Changes
~~~~~~~~~~~

A third patch, eco/wide_memory.patch, builds each bank of the credit buffer on
one 256x128 wrapper. It is applied to a copy of release 1.3's sources with
both of its patches. No file under rtl/ and no bench file changed, and the
bench runs with a model of the macro (tb/fakeram_256x128.sv).

The floorplan is designed again (flow/macros_wide.tcl, with the settings in
flow/grade_wide.tcl). Tunnel 0's pair hangs from the north edge and tunnel 1's
stands on the south edge, each pair's pins facing a 13 um channel that holds
its write register and read slots, so each write bit reaches both of its pins
by one straight wire. The trunk stops stand in the channels, each tunnel gate
in its own, each bank gate at its macro's clock pin, and each clock port but
core_clk drives one buffer at its pin. Power at TT on the workload falls from
26.81 to 19.98 mW, of which the macros take 6.77 mW (an estimate).

The plan, its review (items W1 to W12, all closed) and the derivative as built
are in dp_bam block specification, section 20, the runs in runs/r33_wide.rst,
and what changes for chip integration in dp_bam integration notes, section 13.
The credit-latency check on a routed netlist now ends as a failure at the
first unknown credit beat or after 20,000 core cycles, so its bad input fails
in 1.6 s where it ran to the 900 s bound.

4.3 Targets and results
~~~~~~~~~~~~~~~~~~~~~~~

The table below gives each target of the requirements against the derivative's
figure from run 36 (the sign-off command on the layout of commit 8ba4cf2) and
from run 37, ``make signoff`` from a clean checkout of that commit, which
rebuilt the same layout and ran every project check, with its margin. The
clock figures come from the project's clock report of the routed design with
extracted wires (build/wide/views/dp_bam_clock_SS.rpt, also TT and FF). Timing
of paths that touch the SRAMs, the SRAM power and the IR drop rest on the
SRAM's typical-only model and assumed power, and are estimates.

==============================================  ============================  ==============================================  ==================
target                                          bar                           measured, runs 36 and 37                        margin
==============================================  ============================  ==============================================  ==================
core_clk period at SS, mode func                1.0 ns, 30 ps setup           setup WNS +73.3 ps (sw_rx_valid to the ingress  +73.3 ps
                                                uncertainty                   gate's enable), TNS 0, TT +196.1, FF +263.8 ps
setup, mode shift                               10 ns                         +5,269.2 ps at SS                               +5,269.2 ps
hold, every mode and corner                     0, 8 ps uncertainty           worst +9.2 ps (func FF), shift FF +11.4 ps      +9.2 ps
slew, capacitance, fanout, port budgets         pass                          pass (sign-off electrical, sdc, constrained,    -
                                                                              exceptions)
cells                                           100,000 limit                 32,605 after synthesis, 36,850 placed           63,150 under the
                                                                                                                              limit
outline                                         die 21,081 to 21,083 um2,     21,082.3 um2, 53.97% at the floorplan, release  0.7 um2
                                                utilization 54%               1.3's outline
pins                                            release 1.3's                 0 of 419 pins moved (make wide-abstract)        -
link words per link clock (bench)               100%                          100%                                            0
Gen3 x2 to x1 lane drop, routed netlist         no symbol lost or repeated    pass (gatesim, 24 items)                        -
credit return, uncontended                      at most 5 core cycles         3, on the RTL and on the routed netlist         2 cycles
SLVT share                                      at most 35%                   1.23%                                           33.8 points
core_clk flops behind a regional gate           at least 85%                  99.76%                                          14.8 points
core_clk insertion to flops and SRAM pins, SS   280 to 350 ps                 301.1 to 319.7 ps (SRAM pins 302.8 to 306.8)    21.1 ps
core_clk insertion to regional gates, SS        at most 150 ps                48.6 to 98.4 ps                                 51.6 ps
skew within each clock, SS                      80 ps                         18.9 ps core_clk (sign-off 23.3), 0.6 to 4.6    61.1 ps
                                                                              ps others
gate enables at the gate's clock, mode func     0                             ingress +73.3 ps, manager and tunnels +183.0    +73.3 ps
                                                                              ps or more, bank gates +198.1 ps or more (SS)
gate enables at the gate's clock, mode shift    0                             +8,889.3 ps or more                             +8,889.3 ps
static IR drop                                  at most 3% per rail           0.77% (VSS), 0.68% (VDD)                        2.23 points
power at TT on the workload                     20.1 mW estimated, section    19.98 mW, of which the macros 6.77 mW           -
                                                20.5                          (estimate)
signals on M1 to M7                             none above M7                 none above M7                                   -
scan shift through every chain                  pass                          pass, 10 chains, routed netlist                 -
no control output unknown after reset           pass                          pass, bank gate enables included                -
equivalence of the netlists                     equivalent                    synthesized, scan and routed netlists           -
                                                                              equivalent, register by register for the
                                                                              layout netlists
line and branch coverage                        90%                           100%, 99.7% (313 of 314)                        10.0, 9.7 points
mutants caught                                  85%, 70% in control           96.7%, 95% (survivors 5 and 98)                 11.7, 25 points
==============================================  ============================  ==============================================  ==================

----------------------------
5 Release 1.5, 1.2 GHz grade
----------------------------

5.1 Changes
~~~~~~~~~~~

The grade's layout flow is release 1.0's scripts with the grade's settings
(flow/grade_fast.tcl). Its floorplan takes every signal pin from release 1.3's
abstract (flow/pins_abstract.tcl), and ``make fast-abstract`` finds none of
the 419 moved and the eight macros in place. The tree stage puts the ingress
gate on a pad branch of its own from the trunk's west stop (123.9 ps routed,
planned 130), which closes the switch port's path to the ingress enable at
+35.1 ps. It builds the bank gates from the RTL as release 1.3's stage built
them, ICGx8DC midway between each bank's clock pins. No RTL, patch or bench
file changed, and C1 and C2 of the plan were not needed.

The plan, its review (items F1 to F12, all closed) and the grade as built are
in dp_bam block specification, section 19, and the runs in
runs/r28_fast_grade.rst. What changes for chip integration, the timing models'
port arcs among it, is in dp_bam integration notes, section 12. Releases 1.0,
1.1 and 1.3 stay as they were, and run 31 rebuilt their routed DEFs byte-equal
to run 26's. The routed grade is drawn in doc/img/dp_bam_fast_route.png by
``make fast-picture``.

5.2 Targets and results
~~~~~~~~~~~~~~~~~~~~~~~

The table below gives each target of the requirements at the grade's period
against the grade's figure from run 30 (``make fast-signoff``, commit
c8153a0), which run 31 gave again on the same layout, with its margin. The
clock figures come from the project's clock report of the routed design with
extracted wires (build/fast/views/dp_bam_clock_SS.rpt, also TT and FF). Timing
of paths that touch the SRAMs, the SRAM power and the IR drop rest on the
SRAM's typical-only model and assumed power, and are estimates.

==============================================  ============================  ==============================================  ==================
target                                          bar                           measured, run 30                                margin
==============================================  ============================  ==============================================  ==================
core_clk period at SS, mode func                833 ps, 25 ps setup           setup WNS +35.1 ps (sw_rx_valid to the ingress  +35.1 ps
                                                uncertainty                   gate's enable), TNS 0, TT +113.6, FF +144.0 ps
setup, mode shift                               10 ns                         +5,231.4 ps at SS                               +5,231.4 ps
hold, every mode and corner                     0, 8 ps uncertainty           worst +9.9 ps (shift FF), func FF +10.6 ps      +9.9 ps
slew, capacitance, fanout, port budgets         pass                          pass (sign-off electrical, sdc, constrained,    -
                                                                              exceptions)
cells                                           100,000 limit                 32,605 after synthesis, 37,014 placed           62,986 under the
                                                                                                                              limit
outline                                         die 21,081 to 21,083 um2,     21,082.3 um2, 54.00% at the floorplan, release  0.7 um2
                                                utilization 54%               1.3's outline
pins and macros                                 release 1.3's                 0 of 419 pins moved, 8 macros in place (make    -
                                                                              fast-abstract)
link words per link clock (bench)               100%                          100% (bench at 833 ps)                          0
Gen3 x2 to x1 lane drop, routed netlist         no symbol lost or repeated    pass at 833 ps (gatesim, 24 items)              -
credit return, uncontended                      at most 5 core cycles         3, on the RTL and on the routed netlist         2 cycles
SLVT share                                      at most 35%                   2.59%                                           32.4 points
core_clk flops behind a regional gate           at least 85%                  99.76%                                          14.8 points
core_clk insertion to flops and SRAM pins, SS   280 to 350 ps                 299.1 to 321.0 ps                               19.1 ps
core_clk insertion to regional gates, SS        at most 150 ps                70.1 to 123.9 ps (ingress 123.9)                26.1 ps
skew within each clock, SS                      80 ps                         21.9 ps core_clk (TT 22.1, FF 23.9), 1.0 to     58.1 ps
                                                                              2.2 ps others
gate enables at the gate's clock, mode func     0                             ingress +35.1 ps SS, +170.3 ps FF, manager and  +35.1 ps
                                                                              tunnels +170.0 ps or more, bank gates +162.9
                                                                              ps or more (SS)
gate enables at the gate's clock, mode shift    0                             +9,004.9 ps or more                             +9,004.9 ps
static IR drop                                  at most 3% per rail           1.38% (VSS), 1.20% (VDD)                        1.62 points
power at TT, workload at 1.2 GHz                29.5 mW estimated (32.0 at    29.29 mW, of which the macros 13.51 mW          -
                                                most), section 19.6           (estimate)
signals on M1 to M7                             none above M7                 none above M7                                   -
scan shift through every chain                  pass                          pass, 10 chains, routed netlist                 -
no control output unknown after reset           pass                          pass, bank gate enables included                -
equivalence of the netlists                     equivalent                    synthesized, scan and routed netlists           -
                                                                              equivalent, register by register for the
                                                                              layout netlists
line and branch coverage                        90%                           100%, 99.7% (313 of 314)                        10.0, 9.7 points
mutants caught                                  85%, 70% in control           93.3%, 95% (survivors 5, 11, 98)                8.3, 25 points
==============================================  ============================  ==============================================  ==================

---------------
6 Release 1.4.1
---------------

Every wait, window, sweep and bound of the bench that counts core cycles is
written in core periods, and every phase inside a core cycle as a fraction of
the period, so every run passes on releases 1.0, 1.1 and 1.3 at 1.0 ns and at
the grade's 0.833 ns (run 26, and the grade's bench in CI). link_first_access
still forces design review case G4 at 0.833 ns.

New checks bound the words lost across every link reset by the link FIFO's
depth, forbid a credit beat while a link is stopped, read TUNn_CREDITS during
and on each of the first 21 core edges after a link reset, clear UNDERRUNn
around a link release, count a beat on edge 3 after a core reset as one
outcome, and sweep both kinds of credit_fault beat with the other tunnel
streaming back to back. Eight of the ten bench rows of signoff/pending are
closed, each by a check seen failing on its bad input. The record is
runs/r26_bench.rst.

-------------
7 Release 1.4
-------------

The bench tests each reset alone, in mid-traffic and with an access in the
first cycle after it, as dp_bam block specification, section 15.5 tables them.
A new run, link_first_access, forces the first access after a link reset to be
a read of a stored entry beside a write to the other bank (design review item
G4). The credit_fault run sweeps beats sent without credit after the disable
of either tunnel and of both, with the other tunnel idle or streaming. The
reset_core run catches the lost core reset of the manager's offered pacing at
four hclk phases, and reset_ahb cuts transfers with the shortest hresetn at
every edge. No check was removed or loosened. The RTL hunks of both patches
are byte-equal to release 1.3's.

No port-visible test was found for the mutant survivors 5, 11 and 98, and the
logic behind 5, 98 and release 1.3's 101 serves no case, which dp_bam block
specification, section 15.4 gives as a finding for a later functional change.
The record is runs/r23_bench.rst.

-------------------------------------
8 Release 1.3, SRAM bank clock gating
-------------------------------------

8.1 Changes
~~~~~~~~~~~

Against release 1.1, each tunnel's two SRAM banks get a clock gate of their
own, enabled by the bank's chip enable, so that a macro is clocked only on the
edges at which it is accessed (dp_bam block specification, section 18). No
function changes. Power at TT on the workload falls from 42.473 mW to 26.814
mW, because the macros' clock pins now take 2.854 mW instead of 18.430 mW.

The four gates take the place of the SRAM branch buffers, with eight pads of
the branch chains taken out, on release 1.1's routed database. The patch is
eco/bank_clock_gating.patch, the stage flow/bank_eco.tcl, the configuration
signoff/dp_bam_bank.toml, and the record runs/r20_bank_gating.rst. The ports,
pins, outline, placement and the clock tree ahead of the gates are release
1.1's. For chip integration the SRAM clock pins move by -0.4 to +8.1 ps at SS,
the timing models' port arcs by 0.2 ps at most but scan_in[8]'s setup (2.5
ps), and the power and IR drop fall (dp_bam integration notes).

Release 1.3's layout, with release 1.0's floorplan of eight macros in two
rows, is drawn in doc/img/dp_bam_route.png by ``make bank-picture``, the
README's picture.

8.2 Targets and results
~~~~~~~~~~~~~~~~~~~~~~~

The table below gives each target of the requirements against the figure of
release 1.3 in run 21 (``make signoff`` from a clean checkout of commit
31a8d77), with its margin, the distance from the bar. Runs 23 and 26 rebuilt
the same layouts with the benches of releases 1.4 and 1.4.1 and gave the same
figures, but for the coverage and mutant rows, which are run 26's. Release
1.1's figure, from the same run, is given where release 1.3 moved it. Runs are
recorded in runs/README.rst. Timing of paths that touch the SRAMs, the SRAM
power and the IR drop rest on the SRAM's typical-only model and assumed power,
and are estimates.

==============================================  ============================  ==============================================  ==================
target                                          bar                           measured, run 21                                margin
==============================================  ============================  ==============================================  ==================
core_clk period at SS, mode func                1.0 ns                        setup WNS +112.6 ps (sw_rx_valid to the         +112.6 ps
                                                                              ingress gate's enable), TNS 0, release 1.1
                                                                              +113.8 ps
hold, every mode and corner                     0                             worst +10.0 ps (func FF, and shift FF),         +10.0 ps
                                                                              release 1.1 +9.9 ps (shift FF)
cells                                           about 50,000 estimated,       33,266 logic cells in the synthesis of the RTL  66,734 under the
                                                100,000 limit, 32,600         with both patches, 36,736 placed cells in the   limit
                                                planned at DEPTH 32           layout, release 1.1 36,744
outline                                         die 21,081 to 21,083 um2,     21,082.3 um2, 54.00%                            0.7 um2, 0.00
                                                utilization 54%                                                               points
link words per link clock (bench)               100%                          100%                                            0 (met exactly)
Gen3 x2 to x1 lane drop, routed netlist         no symbol lost or repeated    pass (gatesim)                                  -
beats sent without credit                       counted (dp_bam interface,    pass (credit_fault run on RTL, synthesis and    -
                                                section 2.1)                  routed netlist)
credit return, uncontended                      at most 5 core cycles         3                                               2 cycles
SLVT share                                      at most 35%                   2.09%                                           32.9 points
core_clk flops behind a regional gate           at least 85%                  99.76%                                          14.8 points
core_clk insertion to flops and SRAM pins       280 to 350 ps                 302.4 to 322.4 ps, release 1.1 299.0 to 322.1   22.4 ps (SRAM
                                                                              ps                                              pins, tunnel 1)
core_clk insertion to regional gates            at most 150 ps                48.7 to 97.2 ps                                 52.8 ps
skew within each clock                          80 ps                         20.0 ps core_clk, 1.1 to 2.1 ps others,         60.0 ps
                                                                              release 1.1 23.1 ps
gate enables at the gate, mode func             0                             worst +112.6 ps (ingress gate, from             +112.6 ps
                                                                              sw_rx_valid), bank gates +205.6 ps at worst
gate enables at the gate, mode shift            0                             worst +8,906.7 ps (ingress gate), bank gates    +8,906.7 ps
                                                                              +8,935.6 ps at worst
static IR drop                                  at most 3%                    0.73% (VSS), 0.65% (VDD), release 1.1 1.14%,    2.27 points
                                                                              0.95%
signals on M1 to M7                             none above M7                 none above M7                                   -
scan shift through every chain                  pass                          pass, 10 chains, routed netlist of release 1.3  -
no control output unknown after reset           pass                          pass, bank gate enables included                -
line and branch coverage                        90%                           100%, 99.7% in run 26 with the release 1.4.1    10.0, 9.7 points
                                                                              bench (release 1.0 100%, 99.4%)
mutants caught                                  85%, 70% in control           93.3%, 95% in run 26 (draws of releases 1.1     8.3, 25 points
                                                                              and 1.3, release 1.0 90%, 90%)
==============================================  ============================  ==============================================  ==================

8.3 Goals
~~~~~~~~~

The goals of release 1.3, derived in dp_bam block specification, section 18,
before its first layout run, are listed below with run 21's figures and
release 1.1's.

==================================  ====================  ================================  ========================
goal                                bar                   run 21                            release 1.1
==================================  ====================  ================================  ========================
power at TT on the workload         26.72 to 26.92 mW     26.814 mW                         42.473 mW
SRAM power, view and assumed        13.48 to 13.58 mW     13.529 mW                         29.106 mW
cells added                         at most 4             4 bank gates                      -
cells removed                       at most 12            12 (4 branch buffers, 8 pads)     -
cells resized, cells moved          0                     0, 0                              -
nets rerouted                       at most 32            31                                -
setup slack at SS, func and shift   at least 10 ps        +112.6 ps, +5,321.8 ps            +113.8 ps, +5,320.6 ps
hold slack at FF, func and shift    at least 9.9 ps       +10.0 ps, +10.0 ps                +10.0 ps, +9.9 ps
==================================  ====================  ================================  ========================

8.4 Clock gates
~~~~~~~~~~~~~~~

The clock figures come from the project's clock report of the routed design
with extracted wires at SS (build/bank/views/dp_bam_clock_SS.rpt), which also
gives TT and FF, every region and every bank gate. The gate-enable figures are
the worst setup slack of each gate's enable on the routed, extracted design at
SS. They are listed below with the gate's clock arrival and the enable's
launch point, from the same report. An input port launches at the arrival of
the register that its budget refers to.

==================  ==========  ===========  ==========  ============  ======================================
gate                func slack  shift slack  gate clock  launch clock  launch point
==================  ==========  ===========  ==========  ============  ======================================
ingress             +112.6 ps   +8,906.7 ps  44.6 ps     342.9 ps      sw_rx_valid (func),
                                                                       u_credit.outstanding (shift)
manager             +221.7 ps   +8,951.7 ps  67.3 ps     343.9 ps      u_regs.decode_pending
tunnel 0            +229.8 ps   +8,959.8 ps  89.4 ps     345.1 ps      u_regs.hopid0[1]
tunnel 1            +245.8 ps   +8,975.8 ps  89.4 ps     343.9 ps      u_ingress.header_data[24]
tunnel 0 even bank  +276.5 ps   +9,006.5 ps  222.6 ps    341.9 ps      g_tunnel[0].u_buffer.read_pointer[0]
tunnel 0 odd bank   +273.1 ps   +9,003.1 ps  220.6 ps    341.9 ps      g_tunnel[0].u_buffer.read_pointer[0]
tunnel 1 even bank  +268.7 ps   +8,998.7 ps  221.4 ps    345.9 ps      g_tunnel[1].u_repacer.slot_valid[0]
tunnel 1 odd bank   +205.6 ps   +8,935.6 ps  217.1 ps    345.9 ps      g_tunnel[1].u_repacer.slot_valid[0]
==================  ==========  ===========  ==========  ============  ======================================

The regional gates' figures are release 1.1's within 1.2 ps. The bank gates'
enables come from the chip enable of their bank, which read_go makes
combinational from the re-pacer's read request. Power on the workload run at
TT is 26.81 mW in run 21, of which the eight SRAMs take 13.53 mW. Of that,
3.93 mW is the internal power and leakage that the SRAM's typical-only Liberty
view gives at the workload's activity, and 9.6 mW is the 1.2 mW per macro that
the requirements assume and the specification's limits add (dp_bam integration
notes, section 10).

--------------------------------------
9 Release 1.2, power and area recovery
--------------------------------------

Release 1.2 removed 379 hold buffers and gave 1,273 cells a higher threshold
voltage and 215 a smaller drive on release 1.1's routed database. It saved
0.039 mW of 42.473 mW at TT and 4.5 uW of standard-cell leakage, spent 59 ps
of worst setup slack (+113.8 to +54.7 ps) and shortened dp0_tx_valid's
clock-to-output in the SS timing model by 15.0 ps.

Its release run (run 19) failed only on two of its own goals. The
standard-cell area came out at 5,711.13 um2 against the aim of 5,711.0 um2,
and 981 nets were rerouted against the aim of 800, because the aim left out
the 379 nets that went with the removed buffers. No selection within its
floors meets both aims. Its gain does not pay for the setup slack and the
port-model change that it spent, so its stage, configuration, make targets and
bounds report were taken out of the working tree, and release 1.3 starts again
from release 1.1. Its open items and their figures are recorded in
runs/r17_recovery.rst, sections 4 to 8.

Release 1.2 still builds from its own checkout. After ``git checkout v1.2``,
``make signoff`` builds all three releases of that line, and ``make
power-gds`` and ``make power-signoff`` build release 1.2 once release 1.1's
layout stands in build/eco/pnr.

-----------------------
10 Releases 1.1 and 1.0
-----------------------

Release 1.1 (commit 7c4481c, tag v1.1) counts a beat that the switch sends
without credit while neither tunnel is enabled (dp_bam interface, section
2.1), by an ECO on release 1.0's routed database. The ECO is one OR gate at
the ingress gate's enable, with its patch eco/counted_beats.patch and its
configuration signoff/dp_bam_eco.toml. Release 1.0 is commit 6ac3e85, tag
v1.0.

At commit 51193ab, ``make gds`` rebuilds release 1.0's routed
database exactly into build/pnr, ``make eco-gds`` applies the release 1.1 ECO
on it in build/eco/pnr, and ``make bank-gds`` the release 1.3 gates on that in
build/bank/pnr. Since release 1.8 the RTL carries both changes and ``make gds``
builds release 1.8's block. The cells of
release 1.0 by clock region are drawn in doc/img/dp_bam_regions.png by ``make
regions``. Release 1.1's figures, and release 1.0's coverage and mutant
figures, are given beside release 1.3's in section 7.

---------------
11 Make targets
---------------

The make targets are listed below. Those of releases 1.1 and 1.3 alone
(eco and bank targets) run at commit 51193ab, where the RTL is release 1.0's.

===============================  ======================================================================
command                          result
===============================  ======================================================================
``make place``                   synthesis, floorplan, scan swap, placement and chain stitching in
                                 build/pnr
``make signoff``                 the block, the 1.2 GHz grade and both derivatives from synthesis to
                                 GDS, each with its hand-off views, own checks, whole sign-off run
                                 recorded in runs/signoff.csv and check of the views, and the grade's
                                 and the wide-memory derivative's port arcs against the block's
``make block-signoff``           the block's part of make signoff
``make``                         the hand-off views of the block in build/views, of the 1.2 GHz grade
                                 in build/fast/views and of both derivatives in build/wide/views and
                                 build/compact/views, which are GDS, abstract LEF, SS, TT and FF
                                 Liberty and SPEF, netlist, SDC of each mode and corner, and the clock
                                 report of each corner
``make sim SIM_DEPTH=8``         the bench in Verilator with the link FIFO at depth 8
``make wide-gds``                the wide-memory derivative from synthesis to GDS in build/wide, stage
                                 by stage (wide-floorplan, wide-place, wide-cts, wide-route)
``make wide-signoff``            the derivative's sign-off with every project check
``make wide-abstract``           the derivative's pins against the block's abstract
``make wide-models``             the derivative's port arcs against the block's models
``make wide-check-floorplan``    the derivative's placed floorplan and scan chains
``make wide-equiv``              the derivative's proofs
``make wide-early``              the derivative's early sign-off
``make wide-picture``            the derivative's layout picture
``make wide-bench``              the sign-off command's lock, design and bench checks of the
                                 derivative's configuration
``make fast-gds``                the 1.2 GHz grade from synthesis to GDS in build/fast, stage by stage
                                 (fast-floorplan, fast-place, fast-cts, fast-route)
``make fast-signoff``            the grade's sign-off with every project check
``make fast-abstract``           the grade's pins and macros against the block's abstract and layout
``make fast-models``             the grade's port arcs against the block's models
``make fast-equiv``              the grade's proofs of its synthesized, scan and routed netlists
``make fast-early``              the grade's early sign-off on the placed design
``make fast-picture``            the grade's layout picture
``make fast-bench``              the sign-off command's lock, design and bench checks of the 1.2 GHz
                                 grade's configuration, the block's sources at 833 ps
``make path-budget``             the block's routed setup slack by path class, moved to the grade's
                                 period, and its worst SRAM paths
``make fast-place-report``       the grade's placed timing by path class, at the planned clock arrivals
``make bank-gds``                the release 1.3 bank clock gates on release 1.1's routed database, in
                                 build/bank/pnr
``make bank-except``             writes the cells that the stage added, removed or rewired into the
                                 frozen exceptions of its configuration
``make bank-bench``              the sign-off command's lock, design and bench checks of the release
                                 1.3 configuration
``make bank-duty``               each SRAM bank's enabled clock edges on the workload run of release
                                 1.1
``make bank-models``             every port arc of release 1.3's SS and FF models against release 1.1's
``make bank-margins``            setup endpoints within 25 and 50 ps of zero at SS, releases 1.1 and
                                 1.3
``make layout-digest``           checksums of the routed DEF and GDS of the block, the grade and both
                                 derivatives, the GDS also with its write dates zeroed
``make eco-gds``                 the release 1.1 ECO on release 1.0's routed database, in build/eco/pnr
``make eco-bench``               the sign-off command's lock, design and bench checks of the release
                                 1.1 patch
``make eco-views``               the same views of release 1.1 in build/eco/views
``make views``                   the block's views in build/views
``make check-views``             the views read back as a top level uses them
``make picture``                 the block's layout picture
``make regions``                 the cells by clock region with their tables
``make timing-classes``          hold buffers by endpoint class and the worst paths by group, on the
                                 sign-off run's parasitics
===============================  ======================================================================

----------------------------
12 Sign-off and CI run times
----------------------------

The times of ``make signoff`` from a clean checkout, and of CI on a clean
clone beside it, are listed below.

=====  ==========================  ====================================  ======================================
run    configurations              make signoff                          CI
=====  ==========================  ====================================  ======================================
44     four, release 1.8           104 minutes at 7 threads, two         20 minutes 22 seconds, commit 7d8d9c7
                                   streams side by side
37     all five                    101 minutes 48 seconds at 8 threads   11 minutes 48 seconds, commit 8ba4cf2
31     four                        80 minutes 44 seconds                 -
26     releases 1.0, 1.1 and 1.3   53 minutes 49 seconds                 4 minutes 59 seconds, commit d3a2c85
=====  ==========================  ====================================  ======================================

Release 1.0 and the grade needed no ECO stage of timing, since their routed
designs met every check.

------------
13 Estimates
------------

Two kinds of figure rest on estimates. The timing of paths that touch the
SRAMs rests on their model, which is typical only. The SRAM power in the power
and IR-drop figures is that model's own power plus an assumed 1.2 mW per
macro. The 15.58 mW that release 1.3 saves at the macro clock pins rests on
that view, which charges each clock edge whatever the chip enable is. The
notes for chip integration are in dp_bam integration notes.
