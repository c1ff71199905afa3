.. ---------------------------------------------------------------------------
.. r20_bank_gating.rst   runs 20 to 22, release 1.3 bank clock gating
.. ---------------------------------------------------------------------------

=========================================
Runs 20 to 22: SRAM bank clock gating 1.3
=========================================

Release 1.3 gates each SRAM bank's clock on the bank's enable, by an ECO on
release 1.1's routed database (dp_bam block specification, section 18). The RTL
change is eco/bank_clock_gating.patch, applied after release 1.1's patch. The
stage is flow/bank_eco.tcl, and signoff/dp_bam_bank.toml is its sign-off
configuration. The plan, its review (items G1 to G4 of the design review) and
the goals were committed at 8a11ce1, before the first layout run.

Run 20 was `make bank-signoff` on the working build, the first sign-off of the
gated design. Run 21 was `make signoff` from a clean checkout of commit
31a8d77, which rebuilt release 1.0, applied the release 1.1 ECO and then
the bank gates, and signed off all three configurations. Run 22 is the release
run of the release 1.3 configuration on run 21's build, at the commit tagged
v1.3. The figures below are
run 21's unless a run is named.

1 Trials of the stage
=====================

The stage can stop after its choice of drive and pads (BANK_TRIAL=1), which
writes nothing. Its trials and first layout run are listed below, each with the
fault that it showed and the fix that followed.

- With each gate in its branch buffer's place, the earlier macro of each bank
  came 16 to 18 ps late with the strongest ICG, and one pad out brought it to
  -1.9 to +10.3 ps. The later macro, on the other chain and 57 um away, came
  19.2 ps (tunnel 1, u_even_high) and 25.0 ps (tunnel 0, u_odd_low) late on
  estimated wires, which would have left tunnel 1's u_even_high under the FF
  hold margin. This is review item G1. Each gate now sits midway between its
  bank's pins.
- At the middle of the pins, one pad out still left the earlier macros 9 to
  24 ps late. With up to two pads out, ICGx8DC brought every macro to -2.3 to
  +6.7 ps of release 1.1 (specification, section 18.1).
- The first layout run stopped in legalization (DPL-0036): the fill taken out
  around the middle of the pins did not give the 2.6 um wide even gates a site.
  The stage now puts each gate into the run of fill wide enough for it that
  lies nearest the middle of its pins, so that the legalizer is not needed and
  no other cell can move.

2 Run 20
========

Run 20 passed 28 of the sign-off command's checks and every own check, and
failed the goals on one figure::

    FAIL  goals        15 of 16 items passed, 0 s
            fail nets_rerouted: 33 (at most 32)

The 33 nets were the 28 that the plan counts (4 branch nets and 8 pad outputs
removed, 4 gated clocks new, and 4 chain nets, 4 enable nets and 4 scan-enable
nets routed again) and 5 neighbours that the router moved, where the goal
allowed 4. Four of the five pass over or beside a gate's site. The goal stays
as it is. The stage now connects the test enables of a tunnel's two gates to
one scan-enable net, the net of the scan flop nearest to both, which routes two
nets fewer. A trial of that stage counted 31 nets with the same five
neighbours. A second trial, which chose each gate's site by the fewest wires of
other nets over it, moved three neighbours but took the gates up to 7.6 um
from the middle of their pins and put a macro at 295.3 ps, on the window's
guard, so it was not kept.

The frozen check of run 20 also refused the clock sinks of the eight macros,
which the gates now drive. The stage lists those macros among the frozen
exceptions since then.

The model check (`make bank-models`) found one port arc that moved by more
than 1 ps. The setup of scan_in[8] to dp1_clk is 2.5 ps larger at SS and 1.1
ps at FF. The net behind its input buffer runs on M4 for about 8 um two tracks
beside the enable net of tunnel 1's odd bank, which the stage routes again to
the new gate, and the coupling slows it. The cause is written in
signoff/dp_bam_bank_arcs.txt with a bound of 3 ps, and the check fails on any
other change over 1 ps or on a cause that no change needs. Every other port
arc moved by 0.7 ps at most.

3 Change
========

The stage's log and report in run 21 give the change below::

    bank: g_tunnel\[0\].u_buffer.u_even_gate takes the place of clock_tunnel0_sram0 at 70.146 80.460 um
    bank: g_tunnel\[1\].u_buffer.u_odd_gate.u_icg (ICGx4_ASAP7_75t_L), enable _09285_, test enable net258, clock g_tunnel\[1\].u_buffer.odd_clk
    bank: g_tunnel\[0\].u_buffer.u_even_gate.u_icg placed at 94.932 75.870 um, 4.39 um from the middle of its pins
    bank: g_tunnel\[1\].u_buffer.u_odd_gate.u_icg placed at 105.894 41.580 um, 1.98 um from the middle of its pins
    bank: g_tunnel\[0\].u_buffer.u_even_gate.u_icg takes ICGx8DC_ASAP7_75t_L, earlier macro +1.8 ps from release 1.1
    bank: g_tunnel\[1\].u_buffer.u_even_gate.u_icg takes ICGx8DC_ASAP7_75t_L, earlier macro +3.0 ps from release 1.1
    bank: 0 router violations, 0 antenna violations

Each gate took ICGx8DC in LVT and two pads out of its chain, and kept LVT after
the route. The gates sit 1.2 to 4.6 um from the middle of their pins, and each
macro moved as listed below, at SS on the stage's extraction, with its worst
input hold at FF::

    macro                                   before    after  change hold 1.1     hold
    g_tunnel[0].u_buffer.u_even_high.u_macro  304.4    306.3    +1.8     22.8     22.2
    g_tunnel[0].u_buffer.u_even_low.u_macro   300.2    305.6    +5.3     30.9     30.3
    g_tunnel[0].u_buffer.u_odd_high.u_macro   303.6    303.2    -0.4     24.4     25.7
    g_tunnel[0].u_buffer.u_odd_low.u_macro    299.4    301.8    +2.4     31.2     33.1
    g_tunnel[1].u_buffer.u_even_high.u_macro  298.4    306.5    +8.1     24.1     20.2
    g_tunnel[1].u_buffer.u_even_low.u_macro   302.7    305.7    +3.0     31.7     31.3
    g_tunnel[1].u_buffer.u_odd_high.u_macro   297.9    301.5    +3.7     21.3     21.4
    g_tunnel[1].u_buffer.u_odd_low.u_macro    301.8    302.6    +0.7     32.3     33.4

No macro input came under the 10 ps hold margin, so no hold buffer was added.
The stage's timer reads the macros 2 to 4 ps earlier than the clock report,
whose figures section 4 gives.

4 Figures before and after
==========================

The table below gives release 1.3 against release 1.1, both from run 21. The
power is at TT on the workload run, the timing at SS and FF on sign-off's
extracted parasitics, and the insertion from the clock reports of the views.

=====================================================  ===================  ===================
figure                                                 release 1.1          release 1.3
=====================================================  ===================  ===================
power at TT on the workload                            42.473 mW            26.814 mW
SRAMs, Liberty view and assumed                        29.106 mW            13.529 mW
clock network                                          3.974 mW             3.891 mW
sequential cells                                       8.231 mW             8.231 mW
combinational cells                                    1.163 mW             1.163 mW
macro clock edges, share of core cycles                85.7%, 85.6%         9.5% to 17.0%
SRAM pins, insertion at SS                             299.0 to 306.1 ps    302.4 to 308.8 ps
SRAM pins, insertion at TT                             213.6 to 218.1 ps    213.1 to 218.1 ps
SRAM pins, insertion at FF                             165.1 to 168.3 ps    163.7 to 168.3 ps
tunnel 0 skew, SS / TT / FF                            18.7 / 17.4 / 17.9   14.6 / 18.2 / 20.3
tunnel 1 skew, SS / TT / FF                            23.1 / 22.6 / 22.8   20.0 / 23.3 / 24.4
core_clk skew at SS                                    23.1 ps              20.0 ps
regional gates, insertion at SS                        48.7 to 97.2 ps      48.7 to 97.2 ps
setup WNS at SS, func / shift                          +113.8 / +5,320.6    +112.6 / +5,321.8
setup endpoints within 25 and 50 ps, func and shift    0, 0 and 0, 0        0, 0 and 0, 0
worst hold at FF, func / shift                         +10.0 / +9.9 ps      +10.0 / +10.0 ps
hold buffers added                                     -                    0
static IR drop, VSS / VDD                              1.14% / 0.95%        0.73% / 0.65%
cells added / removed / resized / moved                -                    4 / 12 / 0 / 0
nets rerouted                                          -                    31
router violations, DRC violations, antenna             0, 0, 0              0, 0, 0
standard-cell area                                     5,751.56 um2         5,752.73 um2
=====================================================  ===================  ===================

The other regions' insertion and skew are release 1.1's at every corner. The
endpoint counts come from make bank-margins, the layout flow's reading with
extracted wires and scan_en free, and the antenna figure from the stage's
check, since the sign-off command finds no antenna rules in the kit.

5 Bank clock duty and enables
=============================

Each bank's macros took the edges below in the workload run, counted by make
bank-duty on release 1.1's RTL. Each macro takes exactly its bank's enabled
edges, which the equivalence proof and the gate-level runs of release 1.3
cover.

==========  =============  ===============  ===============
tunnel      tunnel edges   even bank        odd bank
==========  =============  ===============  ===============
0           7,406 (85.7%)  824 (9.5%)       822 (9.5%)
1           7,394 (85.6%)  1,470 (17.0%)    1,468 (17.0%)
==========  =============  ===============  ===============

The bank gates' enables have the setup slack below in both modes, from the
clock report of each corner (section 8 of each report).

=====================  =========  =========  =========  =========  =========  =========
bank gate              func SS    shift SS   func TT    shift TT   func FF    shift FF
=====================  =========  =========  =========  =========  =========  =========
tunnel 0, even bank    +276.5     +9,006.5   +502.5     +9,232.5   +625.1     +9,355.1
tunnel 0, odd bank     +273.1     +9,003.1   +500.3     +9,230.3   +622.5     +9,352.5
tunnel 1, even bank    +268.7     +8,998.7   +492.8     +9,222.8   +616.4     +9,346.4
tunnel 1, odd bank     +205.6     +8,935.6   +452.8     +9,182.8   +587.7     +9,317.7
=====================  =========  =========  =========  =========  =========  =========

The worst, tunnel 1's odd bank, starts at the re-pacer's slot register and
runs through read_go, as the plan expected (specification, section 18.3, about
+270 ps). The stage read the enables' hold at FF at +158.7 ps or more in both
modes.

6 Where the saving rests
========================

Of the 15.66 mW that release 1.3 saves at TT, 15.58 mW is the macros' clock-pin
power. It rests on the macro's typical-only Liberty view, which charges 1.345
pJ on each clock edge whatever the chip enable is. A compiled SRAM that gates
its own clock on its chip enable would already save part of it, and the gates
then save less. The rest, about 0.08 mW, is the SRAM branch itself: the four
BUFx12f branch buffers and eight pads that went, and the wires from the gates
to the macro pins, which now switch at the bank rate. It does not rest on that
view. The 1.2 mW per macro that the specification's limits add is a fixed
figure and does not change.

7 Reports
=========

A few lines of the reports of run 21 are given below.

From the release 1.3 sign-off report::

    PASS  frozen       7 of 7 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 105 s
    PASS  power        6 of 6 items passed, 402 s
    PASS  gatesim      22 of 22 items passed, 424 s
    PASS  goals        16 of 16 items passed, 0 s
    SIGNOFF PASS dp_bam_bank: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record

From the clock report at SS, section 8 (the bank gates)::

    gate                                     mode   slack   gate  macros  launch
    g_tunnel[1].u_buffer.u_odd_gate.u_icg    func   205.6  217.1   302.9   345.9
    g_tunnel[1].u_buffer.u_odd_gate.u_icg    shift 8935.6  217.1   302.9   345.9

From make bank-models::

    == SS
    2321 port arcs compared, 2 changed by more than 1 ps, 2 of them explained
         +2.52  scan_in[8]   dp1_clk  setup_rising  rise_constraint (1)
         +0.21  sw_rx_data[111]  core_clk  setup_rising  rise_constraint (2)

The four-state run, the scan shift through all 10 chains in four and two
states, and both equivalence proofs (the RTL with both patches against its
synthesis, and that netlist against the routed netlist) passed in run 21. The
four-state check of the bank gate enables failed as it must on its bad input,
a copy of bam_buffer.sv with occupancy left without reset (tests/cases), with
1,850 and 1,760 unknown edges in the two tunnels. The model check failed on its
bad input, a copy of release 1.1's SS model with one hold value 5 ps larger,
and on a cause that no change needs.

8 Release run
=============

Run 22 is the sign-off command's release run of signoff/dp_bam_bank.toml,
made with `--release -j 8` on commit e3d8ce5 after run 21. The two commits
differ in documents and in runs/signoff.csv, whose figures run 21 recorded, so
no input of the build changed and the release run read run 21's build. Commit
e3d8ce5 is release 1.3 and carries the tag v1.3. The run took 11 minutes 11
seconds and gave SIGNOFF PASS with nothing open, and run 21's recorded figures
compared equal. The last lines of its report are below::

    PASS  frozen       7 of 7 items passed, 135 s
    PASS  mutants      2 of 2 items passed, 664 s
    PASS  goals        16 of 16 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dp_bam_bank: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

The mutant draw left the survivors 5, 11 and 98 of release 1.1's draw, which
stay listed. The project's own checks and the view check passed in run 21 and
were not repeated. CI ran on a clean clone of commit e3d8ce5 with an empty home
directory and passed its 13 steps in 7 minutes 31 seconds, while the release
run used 8 threads beside it.

9 Not checked
=============

- The bank gates' power rests on the cells' TT Liberty view and on the activity
  of a gate-level run without cell delays, as all of sign-off's power does.
- No bench run forces a read of stored entries and a write to the other bank
  in the first core cycle after a link reset ends (design review item G4). The
  bench is locked for this release, and signoff/pending lists it.
- The clock report and the stage time scan shift with scan_en free, the layout
  flow's reading. Sign-off times it with scan_en held at 1.
- Sign-off's DRC samples windows of the die, and the gates' sites were not all
  in them.
