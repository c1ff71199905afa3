.. ---------------------------------------------------------------------------
.. r25_fast_trial.rst   run 25, trial placement of the 1.2 GHz grade
.. ---------------------------------------------------------------------------

==============================================
Run 25: trial placement of the 1.2 GHz grade
==============================================

Run 25 synthesized release 1.3's RTL with both patches, unchanged, at 833 ps
with the grade's constraints and placed it with release 1.0's floorplan and
placement scripts in build/fast (`make fast-place-report`, 8 threads). The
netlist has scan flops after the floorplan's swap, the regional and bank clock
gates as instantiated, the 5% derates and the grade's uncertainty. Before the
clock tree the constraints give the flops 315 ps and each gate its planned
arrival (dp_bam block specification, section 19.1), so every slack below is a
planned slack. The plan of section 19 and its review (design review items F1
to F11) were committed at 812ecca, before the run. The run was made at
commit c5760e5.

1 Attempts
==========

Two faults of the trial's own setup were found and fixed before the figures
below were taken, each in a commit of its own.

- The first synthesis ran with no clock. The grade's constraints read the
  shared functional constraints from the folder above, which synthesis may
  not read unless told (`SDC-002 ... couldn't read "/work/main/constraints/func.sdc"`).
  It built for area with 0 timed flops. The synthesis script now allows the
  constraints folder (cd02285).
- The second placement gave a worst hold slack of -108.9 ps, from
  u_regs.ahb_read_data[23] at 41.5 ps. A latency set on a gate's clock pin
  reached every flop behind it, so the gated flops sat at their gate's planned
  latency instead of 315 ps. Each gate's output now gets 315 ps back
  (c5760e5). The figures below are from the third attempt.

2 Synthesis and placement
=========================

The figures of the synthesis and the placed design are listed below.

=======================================  ====================  ====================
figure                                   run 25, 833 ps        release 1.3, 1.0 ns
=======================================  ====================  ====================
cells after synthesis                    32,613                33,286
synthesis area, macros included          10,190.3 um2          10,221.4 um2
synthesis estimate, worst                -24 ps (FLOW-040)     -37.6 ps
SLVT / LVT at synthesis                  2.3% / 1.7%           0.8% / 1.1%
core outline                             169.074 x 120.960 um  169.074 x 120.960 um
utilization at the floorplan             54.00%                54.00% (release 1.0)
placed cells, standard-cell area         34,630, 5,495.0 um2   34,810, 5,509.1 um2
                                                               (release 1.0 placed)
SLVT share, placed                       1.84%                 2.09% (routed)
placed setup WNS / TNS                   +50.6 ps / 0          -
placed hold, before repair               -5.1 ps               -
=======================================  ====================  ====================

Synthesis names the switch port's path to the ingress gate as its latest,
24 ps short on its own estimate of the layout, and its estimates at 833 ps
are +5.4 ps on the credit unit and +27.3 ps on the counters, against -25.7 and
-37.6 ps for release 1.3 at 1.0 ns. `make check-floorplan` on the placed DEF
passes every line (outline, keep-outs, pin sides, layers, 10 chains covering
8,547 scan flops). The early sign-off of the grade's configuration on the
placed DEF gave SIGNOFF PARTIAL with lock, placement (taps), exceptions,
constrained and sdc passed. The hold misses are input ports wired straight to
the ingress input register, which the layout repairs after the tree.

3 Timing by class
=================

`make fast-place-report` times the placed DEF at SS in mode func with
placement-estimated wires and sorts every endpoint into the classes of
section 19.2. The planned column repeats section 19.2's estimate.

==============================================  ======  ==========  ==========  ==================================
class                                           ends    plan        run 25      worst path (start to end)
==============================================  ======  ==========  ==========  ==================================
other registers                                 16,112  +28.9       +51.3       outstanding[0][6] to pending[0][9]
ingress gate enable from sw_rx_valid            2       +29.5       +55.2       sw_rx_valid to the ingress ICG
32-bit counters                                 256     +4.3        +116.7      lost_beats[1] to lost_beats[31]
bank gate enables                               4       +43.6       +128.0      domain reset to tunnel 0 odd gate
SRAM chip enable and address                    592     +148.2      +158.0      domain reset to ce_in
outputs sw_crd_*                                22      +151.7      +161.6      sw_crd_valid
manager gate enable                             1       +59.7       +165.0      irq_lane to the manager ICG
inputs sw_rx_* and la_*                         134     +77.3       +174.0      sw_rx_data[110] to input_data
tunnel 0 gate enable                            1       +67.8       +207.0      occupancy[9] to the tunnel 0 ICG
tunnel 1 gate enable                            1       +83.8       +217.0      open to the tunnel 1 ICG
SRAM read                                       9       +365.4      +399.7      rd_out[60] to slot_data[1][124]
core_clk to dpN_clk crossings (bound)           156     +484.5      +489.9      FIFO words to tx_data
core_clk to hclk crossing (bound)               39      +630.7      +577.8      ahb_error to ahb_hrdata
hresetn to core_clk (bound)                     64      +338.3      +665.2      hresetn to the domain reset stage
==============================================  ======  ==========  ==========  ==================================

The switch port's path to the ingress gate, as the report prints it::

     315.0  315.0   clock network delay (ideal)
     450.0  765.0 ^ input external delay
       5.3  770.3 ^ sw_rx_valid (in)
      19.0  789.3 ^ _33672_/Y (OR2x2_ASAP7_75t_SL)
       0.0  789.3 ^ u_clock_ctrl.u_ingress_gate.u_icg/ENA (ICGx2_ASAP7_75t_R)
     ...
      95.6  928.6   clock network delay (ideal)
     -25.0  903.6   clock uncertainty
     -59.0  844.6   library setup time
              55.2   slack (MET)

4 Against the plan
==================

Every class meets setup at its planned arrival. The estimate of section 19.2
moved release 1.3's routed slack by the period alone, while synthesis at 833
ps builds the counters and the credit unit faster, so those classes come out
50 to 110 ps above it. The ingress enable keeps +55.2 ps where the plan had
+29.5 ps: synthesis put sw_rx_valid on the last gate before the enable (an
SLVT OR2, p = 24.3 ps) once the planned latencies showed it the budget (item
F1), and the placer put the ICG 1.5 um from the port. The ICG is the
wrapper's ICGx2, whose setup is 59.0 ps against 45.4 ps for release 1.3's
ICGx4. The tree stage will place the gate at its tap and the input buffer
will come back, so the routed p will lie between this figure and release
1.3's 63.6 ps.

Two results differ from the plan and are corrected in section 19.7.

- The pins moved. The pin placer of release 1.0's floorplan sets the order
  within each group from the netlist, and 383 of the 419 pins of the placed
  DEF differ in position from release 1.3's routed DEF, all on the same edge
  and layer. The grade must place every pin where release 1.3's abstract has
  it.
- The counters and the credit unit need no RTL change on these figures, so
  C1 and C2 become fallbacks.

5 Not checked
=============

The trial stops at placement. No clock tree was built, so insertion, skew,
the gates' real arrivals, the bank gates' drive and hold after repair were
not measured, and power and IR drop were not computed. The timing is that
of placement-estimated wires at SS in mode func only; FF and mode shift were
not timed. No bench or gate-level run was made on the trial's netlist.
