..
   ----------------------------------------------------------------------------
   design_review.rst   review findings on the dp_bam plan
   ----------------------------------------------------------------------------

====================
dp_bam design review
====================

Findings R1 to R9 come from the design review of the dp_bam plan, which worked
concrete cases through the plan and recomputed its budgets. Cases S1 to S5 come
from a second review of the plan. Item D1, found after release 1.1, is a fault
in the documents' account of the SRAM power. Each fault was fixed in the plan,
and dp_bam block specification states the fix. A row stays open until its test
or run has passed. The bench rows passed on commit 346f8a3, R8 on the floorplan
check of run 2, R9 on the early sign-off of commit a00d345, and R7 and the
crossing part of S1 on run 3, the first full pass to GDS. Items G1 to G4 come
from the review of the release 1.3 plan (dp_bam block specification, section
18), by a reviewer who had only the requirements and that section, before the
first layout run of release 1.3. Items F1 to F11 come from the review of the
1.2 GHz grade's plan (section 19), by a reviewer who had only the
requirements, that plan and the specification, before the grade's trial.
Item F12 was found by that trial, run 25. Items W1 to W10 come from the review
of the wide-memory derivative's plan (section 20), by a reviewer who had only
the requirements and that plan, before the derivative's trial placement, and
W11 and W12 from its first routed run, run 34. Items C1 to C8 come from the
review of the compact derivative's plan (section 21), by a reviewer who had
only the requirements and that plan, before any layout run of the
derivative.

The findings are listed below. The runs are those of dp_bam block specification,
section 15.1.

====  ==============================================  ========  ========================================  ==================================  ======
item  failing case                                    severity  fix                                       test or run                         status
====  ==============================================  ========  ========================================  ==================================  ======
R1    A dpN or hclk reset does not reach gated        high      The tunnelN gate is open while the        reset_link and reset_ahb runs with  passed
      flops. With tunnel 0 idle and its gate closed,            synchronized dpN reset is asserted, and   the region idle and its gate
      the FIFO read side resets to 0 while the write            the manager gate while the synchronized   closed, then traffic or an access
      side keeps 13, and entries 0 to 12 are sent               hresetn is asserted.
      again. hresetn leaves the core side of the AHB
      handshake unreset in the same way.

R2    The tunnel gate closes one cycle after a wake.  high      The gate is also open while a packet is   wake run, one- and two-beat         passed
      For a one-beat packet into an idle tunnel all             open and while the write register or an   packets with gaps just below, at
      close conditions hold between C2 and C3. The              SRAM write is pending, and the idle       and above the idle timeout
      SRAM write gets no edge, and the beat and its             timer restarts on wake.
      credit are lost.

R3    The manager gate stops counters, interrupts     high      Counters and their status bits sit in     errors run without register         passed
      and handshakes. An underrun without a register            the region that produces the events. The  traffic, then all counters and
      access is not counted, a four-phase AHB                   manager gate is open while any request    status read. registers run with
      handshake hangs, and a late update acknowledge            or update handshake is incomplete.        back-to-back accesses after the
      is missed.                                                                                          manager idles. lane_drop run
                                                                                                          checks that the update completes.

R4    The first AHB access after hresetn is lost.     high      bam_ahb takes hresetn directly as a       reset_ahb run, a write and a read   passed
      With a two-flop release bam_ahb is still in               synchronous reset, timed as an AHB        in the first hclk cycle after
      reset when a NONSEQ arrives in the first                  input. Only its copy into core_clk        release
      cycle, answers OKAY, and the write vanishes.              passes a synchronizer.

R5    Credits of a bad-HEC packet go to an untrusted  high      A dropped packet returns no credit. Its   errors run with that bit flip       passed
      HopID. A flip of HopID bit 0 turns a 10-beat              beats count as lost and an interrupt is   while re-pacer 1 is stopped. No
      tunnel 0 packet into tunnel 1 credits, and                raised. A path restart recovers the       overflow, tunnel 1 credits within
      with re-pacer 1 stopped the switch can send               credits.                                  its limit, counts and interrupt as
      522 entries into 512.                                                                               specified.

R6    The ingress gate closes while the switch holds  medium    The ingress gate is open while either     credits run, a tunnel disabled      passed
      credits. With both tunnels disabled and 480               path has credits outstanding.             with credits outstanding while the
      credits at the switch, the next packet meets                                                        switch sends. Each beat stored or
      an unclocked input register.                                                                        counted, no credit leaked.

R7    A late macro clock worsens SRAM input hold.     medium    The macros are clocked early in the       first clock-tree run, hold at FF    passed
      With the write register at 300 ps and the                 window (near 280 ps) and their input      on every SRAM input pin and the
      macro clock at 340 ps, hold slack is -64 ps at            registers late (near 330 ps). Hold        hold buffer count
      SS and -66 ps at FF, about 1,800 hold buffers             buffers cover the rest.
      in the macro channels.

R8    The die is sized before DEPTH and scan are      medium    The outline is recomputed from each       CI floorplan check, utilization     passed
      known. Sized at DEPTH 16 without scan, it                 synthesis after DEPTH is set, with scan   from the scan netlist, seen
      reaches 61.7% at DEPTH 32 with scan flops, and            flop area, and fixed at RTL freeze. The   failing once on a wrong outline
      the center band about 76%.                                center band follows DEPTH.

R9    The scan ports have no budget. In mode shift    medium    scan_in and scan_out are budgeted at 40%  early sign-off checks pass sdc and  passed
      the paths from scan_in and to scan_out are                of the shift period against each chain's  constrained in both modes
      unconstrained, and in mode func scan_out                  clock, and scan_out is gated by
      toggles without an output delay.                          scan_mode.

S1    An asynchronously asserted reset corrupts       high      The core copies of dpN_rst_n and          reset_link run with dpN_rst_n at    passed
      core_clk logic that keeps running. dp0_rst_n              hresetn pass plain two-flop               swept phases to core_clk while
      falling just before a core_clk edge reaches               synchronizers without asynchronous pins.  streaming, and the sign-off
      the re-pacer and FIFO control inside their                Only their outputs drive resets, stalls   crossing check
      setup window. The read pointer can advance                and gate enables.
      while the gearbox holds, and an entry is lost.
      hresetn can upset the manager gate's latch.

S2    A disable and enable grant credits that the     high      Path clear. A disable sends a count-0     credits run, a dropped packet then  passed
      switch already holds. With a limit of 512, a              beat, on which the switch clears its      disable and enable against a
      dropped 17-beat packet leaves the switch 495              count and stops within 16 cycles. An      switch that clears only on the
      credits, and an enable that advertises 512                enable waits for that guard, sets O to    clear beat. The message model's
      again gives it 1,007 for 512 entries.                     the buffer occupancy and advertises       restart sequence.
                                                                L - O.

S3    An interrupt in an idle tunnel cannot be        high      A gate is open while an IRQ clear for     registers run, UNDERRUN0 and DROP   passed
      cleared. After an underrun at the end of a                its region is pending, and the clear is   cleared with the tunnel0 and
      stream the tunnel0 gate closes, the W1C write             held as a level until the region takes    ingress gates closed
      reaches a stopped status flop, and ahb_irq                it.
      stays asserted or the transfer hangs. Ingress
      has the same gap.

S4    A dpN reset in the middle of a TU has two       high      The re-pacer stops at once, keeps the     reset_link run, dp0_rst_n after 10  passed
      conflicting outcomes. If the FIFO in reset                word that the FIFO had not taken, and     data words of a 32-word TU
      looks ready, words read from the buffer are               starts a new TU with it after release.
      lost. If it looks full, the adapter later gets
      the rest of a broken TU.

S5    A core reset alone can repeat the last AHB      high      In reset the core side acknowledges each  reset_core run after an odd count   passed
      write. After an odd number of accesses ending             request with ERROR and no effect, and no  of accesses ending in that write,
      in a write that enables tunnel 0, the core                toggle is forced to a constant, so both   then an access in the first hclk
      reset clears only the core side of the toggle             agree when the reset ends.                cycle after the reset
      handshake. The held write runs again, or a
      later access is reported done without being
      done.

G1    Hold at the later macro of each bank. With the  medium    Each gate is placed midway between its    the stage's report and sign-off's   passed
      gate in the branch buffer's place, each bank's            bank's two clock pins, and up to two      FF hold on release 1.3 (run 21)
      farther macro moves to the other chain, about             pads of its chain may be taken out
      5 ps apart in release 1.1, and takes a 57 um              (section 18.1). The stage reports every
      wire. The trial put tunnel 1's u_even_high                macro's insertion and input hold and
      19.2 ps and tunnel 0's u_odd_low 25.0 ps late             fails under the 10 ps margin. The trial
      at SS, against 24.1 and 29.7 ps of FF hold in             then gave -2.3 to +6.7 ps.
      release 1.1: under the 10 ps margin at FF.

G2    The plan's fallback, the flow's hold repair,    medium    No repair fallback: the stage fails, and  the stage's report: no macro input  passed
      would also change release 1.1's logic, which              a hold buffer would go only at a failing  under the margin (run 21)
      holds a 9.9 ps FF hold path under the 10 ps               macro input, listed as a frozen
      margin, and break the frozen goals.                       exception and a miss of cells_added
                                                                (section 18.2).

G3    The ECO-size goals were exact counts that the   low       The goals bound every choice of the       sign-off's frozen figures on        passed
      stage's choices can change: an antenna diode,             stage: 12 cells removed at most, 32 nets  release 1.3 (run 21: 31 nets)
      a kept pad, gates that share a scan-enable                rerouted with 4 for neighbours, from
      net, neighbours that the router moves.                    releases 1.1 and 1.2 (section 18.6).

G4    After a link reset the first access can be a    low       Section 18.4 states the case. Function    link_first_access run, from         passed
      read of stored entries with a write to the                is unchanged, since each gate takes its   release 1.4, on RTL, synthesized
      other bank in the same cycle, where the plan              own bank's enable.                        and routed netlists of releases
      said it is always a write.                                                                          1.0, 1.1 and 1.3

D1    The SRAM power account. The documents gave      low       The account is corrected in dp_bam        run 15's sign-off power report,     passed
      29.1 mW of the 42.5 mW at TT as the eight                 integration notes, sections 10 and 11,    configuration dp_bam_eco
      macros at the assumed 1.2 mW each, which is               and dp_bam block specification, section
      9.6 mW. The other 19.5 mW is the internal                 13. No design change followed.
      power and leakage of the macro's Liberty
      view, which sign-off also counts, and the
      notes said that the macro had no power of
      its own.

F1    The switch port's enable path to the ingress    high      Until the tree exists, the grade's        the trial synthesis and placement   passed
      gate at the grade. Synthesis and placement                constraints give the flops and gates      (p and the planned slack of the
      time it with ideal clocks, where it shows                 their planned arrivals, so the slack at   path), the grade's routed sign-off
      about 313 ps for p against the 93.2 ps that               a gate is its planned slack
      the tree leaves, so sw_rx_valid can land two              (specification 19.1, 19.3).
      or three levels deep in the activity OR: p of
      94 to 104 ps gives -1 to -11 ps.

F2    The ingress gate is aimed at 130 ps through     medium    The gate gets an offset of its own, read  the grade's first tree against its  passed
      four to six pads, which read 1 to 4 ps each               after the first tree, and is aimed at     routed clock report
      earlier routed than estimated, and section                130 ps routed (19.3).
      12.5 has no offset for a gate pin. At 110 ps
      routed the enable keeps +10.6 ps.

F3    The grade's bank gates come from the RTL at     medium    The grade's layout flow builds the bank   the grade's clock tree and routed   passed
      the wrapper's drive. Release 1.3's stage chose            gates as release 1.3's stage does, and    clock report
      ICGx8DC and placed each midway between its                every offset of 12.5 is read again after
      bank's pins. A weaker gate puts the macros                the first tree (19.3).
      about 115 ps later (near 418 ps), or, pulled
      earlier, the bank enable to about -66 ps.

F4    More cell area at the kept outline raises the   medium    The outline is fixed by value in the      the trial placement (die area,      passed
      utilization above the starting 54%. If the                flow settings, and the grade's            floorplan check, utilization)
      outline followed the netlist's area, the die              utilization is measured and given with
      would grow to about 21,583 um2 and move every             the trial (19.5).
      pin.

F5    The plan set no core period for the bench. Run  medium    The grade's configuration runs every      the grade's bench (make fast-       passed
      at 1,000 ps, the workload would give sign-                bench run at 833 ps (19.5).               bench)
      off's power and IR drop the activity of 1.0
      GHz, and the lane drop on the routed netlist
      and the clock ratios of the reset runs would
      be those of release 1.3.

F6    C1's carry into the upper half is never         medium    The select is the count's event AND the   the grade's bench, coverage and     n/a
      reached by the bench, which leaves a branch               lower half's all-ones term. A bench run   mutants, and the equivalence proof
      and its mutants uncovered; and a select                   that counts past 65,536 events is needed
      written as the lower half's all-ones term                 before the grade's RTL changes (19.4).
      alone would step the upper half on an idle
      cycle at 0xFFFF.

F7    The fallback for the ingress enable, the input  low       C1 and C2 go into a third patch in eco/.  the grade's equivalence proof       n/a
      register on the ungated trunk, is not a                   The fallback needs data registers loaded
      restructure between the same registers, and               on valid and a proof of its own (19.4).
      the plan did not say where C1 and C2 live.

F8    The plan said synthesis must find about 160     low       The need is stated per class (19.2).      the trial synthesis                 passed
      ps. It needs 199.6 ps on the counters and
      187.7 ps on the credit unit, so C2's gain of
      about 200 ps leaves little at synthesis.

F9    The budget table left out the crossings from    low       Both classes are added, at +671.7 and     make path-budget                    passed
      dpN_clk to core_clk and from core_clk to hclk,            +630.7 ps (19.2).
      which the period also bounds.

F10   Pads on the trunk's shared west segment would   low       The pads sit on a branch that feeds the   the grade's routed clock report     passed
      move the manager gate to about 154 ps and the             ingress gate alone (19.3).
      tunnel gates to about 178 ps, over 150 ps.

F11   The power text counted the leakage twice, and   low       Corrected (19.6).                         the grade's sign-off power and IR   passed
      the IR figure's voltage was not given.                                                              drop

F12   Found by the trial (run 25). Release 1.0's pin  medium    The grade's floorplan places each pin at  the grade's floorplan against       passed
      placer orders each group from the netlist, and            the position, layer and order of release  release 1.3's abstract
      383 of the grade's 419 pins moved along their             1.3's abstract and does not run the pin
      edges from release 1.3's positions.                       placer (19.7).

W1    The requirements give each tunnel four 256x64   high      The derivative is defined by dp_bam       sign-off lock and design checks of  passed
      SRAMs, and the derivative has two 256x128.                architecture plan, section 13, with       dp_bam_wide
                                                                limits of its own; section 20 states the
                                                                departure, and releases 1.0 to 1.5 keep
                                                                the requirements' organisation.

W2    The east strip of 25.6 um holds about 1,340     high      Both pairs move 16 um west (west share    trial placement: density by         passed
      um2 of cells at 0.62 against about 1,840 um2              0.185); the east strip is 42.7 um and at  region, global-route overflow
      for tunnel 1's re-pacer and FIFO, and the west            least 35 um by setting (20.2).
      strip of 47 um needed about 16 um.

W3    The dp0 pins from 62.9 to 84 um face the east   medium    No region constraint, as release 1.0      dp0 output slack at SS and FF on    passed
      strip that holds tunnel 1's FIFO.                         found guides cost slack (11.2); tunnel    the routed design
                                                                0's FIFO reaches those pins from the
                                                                band above (20.2).

W4    Both tunnel gates hung from the stop in tunnel  medium    Each tunnel gate hangs from the stop in   gate enable setup at SS and FF,     passed
      1's channel, so tunnel 0's enable ran at least            its own channel (20.4), and the enable    clock report branches
      73 um and its SRAM branch 66 to 77 um back                budget is recomputed for 23 and 72 um
      west.                                                     (20.5).

W5    The budget had shift rows for the bank gates    low       Every gate's shift enable is stated       sign-off gate-enable checks in      passed
      only.                                                     (20.5).                                   mode shift

W6    4,686.4 plus 5,503.8 um2 over the core is       low       The count is stated: plain flops at       floorplan report and the floorplan  passed
      49.8%, not 54.0%.                                         their scan twins' area, taps and macros   check
                                                                (20.2, 11.1).

W7    The power falls mainly because a 256x128 macro  low       The estimate is also given at 2.4 mW a    sign-off power at TT on the         passed
      is charged 1.2 mW, as a 256x64 was, and the               macro (24.9 mW), and the pin count        workload
      address and control pins halve.                           corrected (20.5).

W8    The IR text relied on the bank gates at the     low       The cluster is named and the estimate     sign-off static IR drop, worst      passed
      channel ends, while the trunk stops, tunnel               doubled there (20.3); each channel holds  node per rail
      gates and first tree buffers stand mid-                   one tunnel gate only (W4).
      channel.

W9    M7 is vertical, so the trunk runs on M6;        low       Corrected (20.4).                         routed clock report                 passed
      tunnel 1's branch was given as 21 um.

W10   The slot to re-pacer path was given 30 ps,      low       Budgeted at 70 ps (20.5).                 trial placement: slot to re-pacer   passed
      while 30 to 60 um loading the slot flop can                                                         slack at SS
      take 70 ps.

W11   Found by run 34. Tunnel 0's even macro on the   medium    The west strip is 45.63 um, so the macro  view check of run 36: ahb_hrdata    passed
      north edge covered the AHB pins up to 44.5 um,            clears the pins (20.2, 20.7).             within 0.4 ps
      their output buffers stood up to 10 um from
      the pins, and the ahb_hrdata model read 6.8 ps
      under the block.

W12   Found by run 34. dp0_clk's port net ran 79 um   medium    Each clock port but core_clk drives one   view check of run 35 and run 36     passed
      to its first tree buffer, and the model's                 buffer at its pin (20.4, 20.7).
      clock tree path read 11 ps under the clock
      report.

C1    The derivative keeps four 256x128 macros where  high      Section 21 states that the derivative     sign-off lock and design checks of  passed
      the requirements ask for eight 256x64, and                keeps release 1.6's departure, defined    dp_bam_compact
      its power at 1.2 mW a macro counts half the               by the architecture plan and its limits
      requirements' macro power.                                (W1); the 2.4 mW case is estimated
                                                                (21.4).

C2    65% differs from the requirements' 54%, and     high      The 65% and the range come from the       the floorplan check on the          passed
      the 65 +- 1 point window admits outlines of               architecture plan and the limits; the     floorplan DEF (utilization, die
      17,290 to 17,820 um2 against the range of                 floorplan check holds both the            area, aspect), failing on release
      17,300 to 17,650. The outline was not frozen.             utilization and the die area, and the     1.6's layout
                                                                trial's outline is frozen by value
                                                                (21.1).

C3    The region areas were gross. Net of keep-outs   medium    Each region is budgeted in net rows with  trial placement: unit areas by      passed
      the bands hold 1,129 um2 of rows, not 1,243,              its cells, and the FIFOs' spill goes to   region, global-route overflow
      and the east strip 4,916 um2, which the FIFOs             the band ends over tunnel 1's pair
      fill to 0.60 before their trees and buffers.              (21.3).

C4    The channel figures disagreed (density 0.59,    medium    The buffer fills 71% of the channel's     trial global route: overflow and    passed
      30% full). A buffer of 644 um2 fills 71% of               rows, and at least 130 um2 spills into    congestion at the channel mouths
      the 907 um2 of channel rows.                              the band rows at the channel's ends;
                                                                the mouths' congestion is read at the
                                                                trial (21.3).

C5    Distances counted only x. Tunnel 0's FIFO       medium    The budgets use both directions: 50 to    trial placement: re-pacer to FIFO   passed
      word runs up to 173 um from its re-pacer, and             173 um and at least +20 ps for tunnel 0,  slack per tunnel; routed clock
      its tree reaches sinks up to 172 um from its              and the tree's far clusters take a stage  report
      gate.                                                     more (21.5, 21.6). Under +50 ps, the
                                                                re-pacer moves east.

C6    The IR estimate scaled by die power density     medium    Corrected: 1.28 on the cells' density,    sign-off static IR drop per rail    passed
      (1.20, not the cells' 1.28), added 4.8 mW                 2.8 mW more at 2.4 mW a macro, and the
      where 2.4 mW a macro adds 2.8, and left out               east strip's fill; straps are added
      the east strip's fill of 0.60.                            there if the drop passes 2% (21.4).

C7    The plan's checks left out orientations,        medium    Release 1.6's floorplan check runs on     CI's floorplan check on the         passed
      keep-outs, channels, chains and layers, the               the derivative; the views and CI          placed DEF; make compact-signoff
      hand-off views and CI.                                    coverage join the targets (21.7).

C8    The SRAM timing figures rest on the typical-    low       Marked as estimates, each slack labelled  -                                   passed
      only view and were not marked as estimates;               placed or routed, and the shift
      budgets mixed placed and routed slacks.                   uncertainty stated (21.6).
====  ==============================================  ========  ========================================  ==================================  ======

The grade's items were closed by its layout runs (Runs 28 to 32: the 1.2 GHz
grade built to GDS and signed off). F1: with the planned latencies,
synthesis kept sw_rx_valid on the last gate before the ingress enable, which
meets setup at +35.1 ps at SS and +170.3 ps at FF on the routed grade (run
30). F2: the ingress gate's offset was read after the first tree (4.9 ps
against 2 ps, run 28); the gate stands at 123.9 ps routed, three pads, since a
fourth would pass 130 ps by about 20 ps, and the enable keeps +35.1 ps. F3:
the bank gates are ICGx8DC midway between each bank's clock pins, and their
macros sit at 299.1 to 304.7 ps at SS (run 30). F5: the grade's bench, its
gate-level runs and its power activity run at 833 ps (run 30). F6 and F7 do
not apply, since C1 and C2 were not made: no class of paths came under 25 ps
(specification 19.8). F10: the ingress pads sit on a branch of their own, and
the manager and tunnel gates stand at 70.1 and 96.2 ps (run 30). F11: power
29.29 mW and IR drop 1.38% of 0.7 V (run 30). F12: the grade's floorplan
places every pin from release 1.3's abstract, and make fast-abstract finds
0 of 419 pins moved (run 30).

In run 3 all 600 SRAM input pins meet hold at FF after the clock tree, on
estimated wires, the worst by 13.2 ps, and hold repair at that stage added 914
buffers over the whole design (R7). The routed design's sign-off timing, with
extracted wires, finds no hold miss at any corner. In the same run the sign-off crossing check finds every path from
dp0_rst_n, dp1_rst_n and hresetn into core_clk logic passing through the plain
two-flop copies (S1).

One gap was found later, while looking for tests of the surviving mutants. A
beat that the switch sends without credit while both tunnels are disabled can
meet a closed ingress gate, and is then lost without a count, although the
interface first said that every beat with no open packet counts in LOST_BEATS.
Such a beat breaks the switch's credit rule, so the interface now leaves its
outcome open and states that nothing is stored. No design change followed.

G4 was closed in release 1.4, which changed the bench alone. Its
link_first_access run releases each link while the payload beats of a packet
arrive, with entries stored that the re-pacer has not yet read, so that the
first core cycle after the link reset reads a stored entry while the same
cycle writes the other bank. On a copy of release 1.3's RTL whose bank read
loses its clock edge in exactly that case the run fails, and reset_link, which
did not force that cycle, passes.

The derivative's items were closed by its runs (Runs 33 to 38: the
wide-memory derivative built and signed off). W1: the sign-off command's lock
and design checks pass on dp_bam_wide (run 37). W2: both pairs moved west
and back again for W11; the east strip is 28.4 um, tunnel 1's FIFO spills
into the band above it and keeps over 270 ps at placement, and global
routing has no overflow (run 36). W3: the dp0 outputs meet their budget with
over 1 ns, the dp1 outputs with over 0.95 ns (run 36). W4: the tunnel gates' enables keep +183.0 and +214.1 ps
(run 36). W5: every gate's enable keeps over 8.8 ns in mode shift (run 36).
W6: the floorplan report gives 53.97% as counted in section 11.1. W7: power
19.983 mW at 1.2 mW a macro (run 36); the 2.4 mW case is an estimate only.
W8: the IR drop is 0.77% and peaks at clock leaf buffers (run 36). W9: the
routed clock report of run 36 was read against the corrected text. W10: the read slots' paths to the re-pacers
keep over 100 ps at placement (run 36).

The compact derivative's items were closed by its runs (Runs 39 to 43: the
compact derivative built and signed off). C1: the sign-off command's lock
and design checks pass on dp_bam_compact (run 41). C2: the outline came out
at 65.00% and 17,528.7 um2 and was frozen (run 39), and the floorplan check
fails release 1.6's layout on its utilization and die area. C3 and C4: every
unit landed in its region, and global routing had no overflow, its tightest
gcell at the read data of tunnel 0's odd macro (run 39). C5: the paths into
tunnel 0's link FIFO keep +233.1 ps at the trial's placement (run 39) and
+189.8 ps at run 41's, over the +20 ps budget, and the flops of tunnel 0's
tree lie at 310.5 to 315.6 ps (run 41). C6: the drop is 0.93% on
VSS and 0.85% on VDD, its worst node in the FIFO rows of the east strip
(run 41). C7: the floorplan check runs on the placed DEF in CI and on the
routed one in make compact-signoff, with the views and their check (run 41).
