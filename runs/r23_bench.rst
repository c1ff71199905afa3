.. ---------------------------------------------------------------------------
.. r23_bench.rst   runs 23 and 24, release 1.4 testbench
.. ---------------------------------------------------------------------------

=============================
Runs 23 and 24: testbench 1.4
=============================

Release 1.4 completes the testbench and changes nothing else. Only tb/, the
bench hunks of eco/counted_beats.patch and the runs of design.json changed.
The RTL hunks of both patches are byte-equal to release 1.3's, and the RTL,
constraints, floorplan, layout and ECO stage scripts are those of release
1.3. No run, check, assertion, bound or watchdog was removed or loosened.

Run 23 was `make signoff` from a clean checkout of commit c313d39, which
rebuilt release 1.0, applied the release 1.1 ECO and the release 1.3 bank
gates, and signed off all three configurations with the new bench. The
commits after c313d39 change documents, signoff/pending and bad inputs in
tests/cases only. Run 24 is the release run of the release 1.3 configuration
on run 23's build, at commit f868e26, tagged v1.4. The figures below are run
23's unless a run is named.

1 Runs of the bench
===================

The bench's runs and what each checks are given in dp_bam block
specification, section 15.1, and the reset cases in section 15.5. What
changed is listed below.

- link_first_access is new and runs on every release. Each link is reset in
  the header gap of a packet once its buffer has drained, and released 3 to 10
  cycles after the packet's first payload beat, at four phases to core_clk.
  The entries stored during the reset are then read from the first core cycle
  after it, while the payload beats still arriving are written, so that the
  first read falls beside a write to the other bank (design review item G4).
  There are 16 trials a tunnel, with the other tunnel streaming in half of
  them. Every word on both links is checked against the model.
- reset_link reads TUNn_LIMITS and TUNn_CREDITS in the first hclk cycle after
  a release and checks their values, holds TUN0_UNDERRUNS through the long
  reset, and checks dpN_tx_data and dpN_tx_k at 0 until the first word.
- reset_core adds, with the core idle, a lane change during the reset and
  beats on edges 2 and 4 after core_rst_n rises, of which only the second may
  be taken. From release 1.1 the beat on edge 4 is counted exactly, and the
  settings in use before a core reset are written again while lane changes
  hold the first recomputation open, at hclk phases of 0.23, 0.48, 0.73 and
  0.98 ns against core_clk. Each phase is reached by one hclk low phase
  stretched by 0.25 ns. The check no longer rests on the timing of the AHB
  crossing.
- reset_ahb adds the shortest hresetn (4 hclk edges) cutting a write, a read
  and a W1C write at each of 10 edges in mid-traffic, and a second pulse at
  each of the 14 edges after a release while the link reopens, with a
  transfer in the first hclk cycle after each of the 44 releases.
- credit_fault sweeps the beats sent without credit on edges t + 12 to t + 24
  after the last clear beat for the disable of tunnel 0, of tunnel 1 and of
  both, with the other tunnel idle, and for each tunnel again with the other
  enabled and streaming.

2 Checks added or tightened
===========================

Each check below was added or tightened in release 1.4. Each but two was seen
to fail on the fault given, a mutant of the sign-off draw applied by hand or a
bad input in tests/cases, and the failing line is the first that the check
printed. The two that were not seen failing are marked, and stand in
signoff/pending.

The bench before release 1.4 passed on each fault unless the entry says
otherwise. Faults on release 1.0's RTL were also run on release 1.3's where the
entry names it.

Link resets:

- link_first_access, the run as a whole (added), on
  link_first_read_lost.patch, release 1.3. Every other run, reset_link
  included, passes on it::

      ERROR 805.204 ns [link_first_access] dp0: data word 0000000000000000 with none outstanding (stale or repeated)

- No credit beat between the first payload beat and the release (added), on
  link_read_in_reset.sed, release 1.0, in 8 of 32 trials. The credits and
  errors runs of the earlier bench also fail on it::

      ERROR 2028.500 ns [link_first_access] tunnel 0: credits returned with the re-pacer stopped by a link reset

- No more words lost than were undelivered at the reset (added), on
  link_reset_drops_writes.sed, release 1.0, and on link_first_read_lost.patch.
  The earlier bench fails on the first in credits, errors and reset_link::

      ERROR 633.200 ns [link_first_access] dp0: 6 words lost across a link reset released at offset 3, at most 0 were in the link FIFO

- TUNn_LIMITS read across the release (added), on link_reset_limits_zero.sed,
  release 1.0, in 8 of 32 trials::

      ERROR 592.530 ns [link_first_access] TUN0_LIMITS reads 000000c6 next to a link reset, expected pacing 33 and limit 198

- TUNn_CREDITS after the release, O = L (added), on
  link_credits_after_release.patch, release 1.0::

      ERROR 592.530 ns [link_first_access] TUN0_CREDITS reads 00050005 next to a link reset, limit 198

- reset_link's reads in the first hclk cycle after a release, values checked
  where only an OKAY answer was (tightened), on the same patch and on
  link_reset_clears_pacing.sed. The earlier bench fails on the second through
  the stream checks of four runs::

      ERROR 1904.530 ns [reset_link] TUN0_CREDITS reads 00be00be next to a link reset, limit 198
      ERROR 1904.530 ns [reset_link] TUN0_LIMITS reads 000000c6 next to a link reset, expected pacing 33 and limit 198

- TUN0_UNDERRUNS held through the long link reset (added), on
  link_reset_counts_underruns.sed, release 1.0. The earlier bench fails on it
  only through its final count comparisons::

      ERROR 8700.530 ns [reset_link] TUN0_UNDERRUNS counts from 629 to 2861 during a link reset

- dpN_tx_data and dpN_tx_k at 0 after a release until the first word (added,
  both runs), on link_output_unreset.sed, release 1.0::

      ERROR 1852.060 ns [reset_link] dp0: data 1c1c1c1c1c1c1c1c and K ff before the first word after a link reset, expected cleared

Core reset (reset_core; release 1.1 marks a check of release 1.1's bench):

- The starting lane state at the end of a core reset with a lane change
  during it (added), on reset_core_manager_idle.sed and reset_core_lane_held.sed,
  release 1.0. The earlier bench fails on both, in other runs, because the
  faults also act at power-up::

      ERROR 6048.530 ns [reset_core] LINK_STATUS reads 00000003, expected available 2000, width 0, gen 1, up 1
      ERROR 6240.530 ns [reset_core] IRQ_STATUS after a lane change during core reset (0x038) reads 00000008, expected 00000000

- A beat on edge 2 after core_rst_n rises ignored (added), on
  reset_core_input_in_reset.sed, release 1.0::

      ERROR 6708.530 ns [reset_core] header on edge 2 and its payload beat on edge 4 after core reset: DROP_PACKETS reads 1 and LOST_BEATS 2, expected 0 and 1 or none

- A beat on edge 4 taken (added), on reset_core_sync_four_stages.sed, release
  1.0, through the trial with the header last::

      ERROR 6920.530 ns [reset_core] payload beat on edge 2, header and payload on edges 4 and 5 after core reset: DROP_PACKETS reads 0 and LOST_BEATS 1, expected 1 and 2 or none

- The edge-4 counts exact (added, release 1.1), on
  ingress_gate_release_10.patch, release 1.0's gate in release 1.1::

      ERROR 6708.530 ns [reset_core] header on edge 2 and its payload beat on edge 4 after core reset: DROP_PACKETS reads 0 and LOST_BEATS 0, expected 0 and 1

- The settings written again in the first recomputation, one trial at each of
  the hclk phases 0.23, 0.48, 0.73 and 0.98 ns (tightened, release 1.1), on
  mutant 111 of release 1.1's draw. Each trial also fails alone, in a scratch
  copy that runs only that trial. The earlier bench caught 111 only while the
  rewrite came within about 2 hclk cycles of the earliest write::

      ERROR 14072.530 ns [reset_core] TUN0_LIMITS reads 000000c6, expected pacing 33 and limit 198
      ERROR 18924.780 ns [reset_core] TUN0_LIMITS reads 000000c6, expected pacing 33 and limit 198
      ERROR 23777.030 ns [reset_core] TUN0_LIMITS reads 000000c6, expected pacing 33 and limit 198
      ERROR 28633.280 ns [reset_core] TUN0_LIMITS reads 000000c6, expected pacing 33 and limit 198

- BUSY, A, TUN0_BW_EST and TUN1_LIMITS while the first recomputation is held
  open (added, release 1.1), on reset_core_estimate_unreset.sed::

      ERROR 12028.300 ns [reset_core] LINK_STATUS, TUN0_BW_EST and TUN1_LIMITS read 00000017, 00000535 and 00000000 before the first recomputation after core reset completes

- TUN0_CREDITS and TUN1_CREDITS at 0 and no word or credit beat after the
  first beats (added) was not seen failing. On reset_core_enable_settle.patch,
  which stores those beats, it read 0, and the wrong words reached dp1 only
  after the check, where the link monitor caught them. It stands in
  signoff/pending.

Beats sent without credit (credit_fault, release 1.1):

- The sweeps of tunnel 1's disable and of both tunnels' disable (added), on
  ingress_gate_release_10.patch. The earlier bench fails on that fault in its
  tunnel 0 sweep. The run stops printing after 40 errors, so the line of the
  sweep of both came from a scratch copy with that limit raised::

      ERROR 10292.530 ns [credit_fault] tunnel 1 disabled, header beat on edge t + 18: DROP_PACKETS rose by 0, expected 1
      ERROR 15916.530 ns [credit_fault] both tunnels disabled, header beat on edge t + 18: DROP_PACKETS rose by 0, expected 1

- The two clear beats of a disable of both on consecutive edges (added), on
  credit_fault_clear_after_guard.sed::

      ERROR 14690.200 ns [credit_fault] both tunnels disabled, header beat on edge t + 12: clear beats of both paths 18 cycles apart

- A payload beat on edge t + 14 of tunnel 0's sweep (added), on
  credit_fault_payload_t14_lost.patch::

      ERROR 6732.530 ns [credit_fault] tunnel 0 disabled, payload beat on edge t + 14: LOST_BEATS rose by 0, expected 1

- The sweeps with the other tunnel streaming, counts and the streaming
  tunnel's words in order (added), on credit_fault_late_close.patch. Their DROP
  bit and credit-beat parts were not faulted on their own::

      ERROR 21080.530 ns [credit_fault] tunnel 0 disabled, tunnel 1 streaming, payload beat on edge t + 13: LOST_BEATS rose by 0, expected 1
      ERROR 22586.864 ns [credit_fault] dp1: data word aaa89ad78728790c, expected 4c82984b458b14f6 (word 666 of the stream)

- Counts carried from one trial's check to the next (tightened), on
  credit_fault_clear_counted.patch::

      ERROR 3468.530 ns [credit_fault] tunnel 0 disabled, payload beat on edge t + 13: LOST_BEATS rose by 2, expected 1

AHB reset (reset_ahb), each fault a sed script on release 1.0's RTL, with the
same first lines at the same times on release 1.3's:

- HREADYOUT 1, HRESP 0 and ahb_irq 0 at every edge of hresetn (tightened from
  the first edge), on reset_ahb_irq_first_edge.sed::

      ERROR 2368.530 ns [reset_ahb] edge 2 of hresetn: HREADYOUT 1, HRESP 0, irq 1

- The first transfer after a release within 14 wait states (tightened from
  16), on reset_ahb_settle_eight.sed::

      ERROR 2576.530 ns [reset_ahb] first transfer after hresetn that cut a write 0 edges into it took 15 wait states

- Every transfer after each of the 44 releases answered OKAY (added), on
  reset_ahb_refuse_unsettled.sed, on which the earlier bench fails too::

      ERROR 2524.530 ns [reset_ahb] transfer 0 after hresetn that cut a write 0 edges into it answered ERROR

- A cut write done whole or not at all (added), on
  reset_ahb_enable_cleared.sed::

      ERROR 2548.530 ns [reset_ahb] IRQ_ENABLE reads 00000000 after hresetn that cut a write 0 edges into it, expected 6 (9 only for a write taken before it)

- A cut write never done after the release (added), on
  reset_ahb_staged_kept.sed, on which the earlier bench fails too::

      ERROR 2980.530 ns [reset_ahb] IRQ_ENABLE reads 00000000 after hresetn that cut a write 1 edges into it and a write of c

- No stale read data after a cut read (added), on reset_ahb_open_unreset.sed::

      ERROR 4000.530 ns [reset_ahb] IRQ_ENABLE reads 0dba0001 after hresetn that cut a read 2 edges into it, expected 6 (9 only for a write taken before it)

- A W1C write after a cut W1C write still clears IRQ_STATUS.LANE (added), on
  reset_ahb_clear_locked.sed::

      ERROR 5276.530 ns [reset_ahb] IRQ_STATUS.LANE still set after hresetn that cut a W1C write 3 edges into it and a W1C write of it

- A second shortest pulse at each of the 14 edges after a release (added), on
  reset_ahb_staged_waiting.sed::

      ERROR 10156.530 ns [reset_ahb] IRQ_ENABLE reads 00000000 after hresetn that came 0 edges after the last, expected 6 or 9

- ahb_irq back within 4 hclk cycles after a release and 0 after the clear
  (added), on reset_ahb_irq_late.sed::

      ERROR 13336.530 ns [reset_ahb] ahb_irq still 0 four hclk cycles after hresetn, with IRQ_STATUS.LANE set and enabled

- A write presented on the first edge of hresetn has no effect (added) cannot
  fail as written, because the bench drops that transfer before its data
  phase and the bus still holds the value that the register holds. It stands
  in signoff/pending, as does the cut-write check above, which sees only a
  write that lands after the third transfer that follows the release.

3 Survivors and findings
========================

The draws are those of runs 21 and 23, since the RTL did not change. With the
new bench they leave the same survivors as before: 5, 8, 11, 90 and 99 in
release 1.0, and 5, 11 and 98 in releases 1.1 and 1.3, where release 1.0's 99
is the later draws' 98. Each survivor was applied by hand to the RTL of
releases 1.0, 1.1 and 1.3 and passed every run of the new bench there.

- Mutant 5, the credit unit's sw_crd_valid term of the ingress gate enable. A
  monitor in a scratch copy of the bench saw sw_crd_valid at 1 on 21,287
  edges in release 1.0 and 22,058 in releases 1.1 and 1.3, never without
  another term of the credit unit. The term serves no case.
- Mutant 11, tunnel 1's odd high macro written on every access. 5,824
  odd-bank reads of tunnel 1 became writes in release 1.0 and 6,070 in the
  later releases, and none of those rows was read again before a real write.
  With a scratch macro model that returns the written data in a write cycle
  the mutant fails every run but credit_fault. The sign-off command's macro
  model returns the old row, so no port shows it.
- Mutant 98, the AHB side's settle window held true. With the shortest
  hresetn in the new reset_ahb steps the first transfer after a release took
  10 wait states with the mutant and 10 to 12 without, within the 14 that dp_bam
  interface, section 7 allows. The window alone held the link clear on 117
  edges after a release, each time with the core idle, so it serves no case at
  the stated clocks and widths. Ten hclk phases against core_clk in 0.1 ns
  steps, in a scratch copy, changed nothing. An hclk faster than the stated
  250 MHz was not simulated.
- Mutant 101 of release 1.3's draw, the manager's copy of the tunnel enables
  taken on every edge instead of in PREPARE. The sign-off command proved it
  equivalent in release 1.1's draw, left it undecided in release 1.3's run
  21, where it counted as a survivor, and proved it equivalent in release
  1.3's draw in run 23, whose proofs stop after about a minute. A monitor found no difference over 103,
  145 and 145 result updates in releases 1.0, 1.1 and 1.3, because a result is
  kept only on a FINISH edge without a restart. The copy serves no case.

The logic behind mutants 5, 98 and 101 is a finding for a later functional
change: it can be removed or simplified with no change at any port. It is
left as it is in this release, which changes the bench alone. The reasons
stand in dp_bam block specification, section 15.4.

4 Sign-off
==========

Run 23 took 54 minutes 59 seconds at 8 threads and gave SIGNOFF PASS for all
three configurations, dp_bam (28 checks), dp_bam_eco (29) and dp_bam_bank
(29), and every project check passed on each: clock reports, SLVT share,
floorplan and scan, credit latency, four-state, equivalence, scan shift on the
routed netlist, the frozen exceptions of release 1.3, the views and the port
arcs of release 1.3 against release 1.1. The bench runs passed on the RTL and,
from three random starts and from all ones, on the synthesized and routed
netlists of every release (gatesim 22 items in release 1.0 and 24 in releases
1.1 and 1.3). `make signoff` recorded runs/signoff.csv, whose figures came out
equal to run 21's, so the file did not change. Of the 111 to 116 figures of
each configuration, only the coverage percentages, the bench's simulation time
and, in release 1.3, the share of control mutants caught differ from run 21.

The layouts did not change. `make layout-digest` on run 21's build before the
change and on run 23's build gave the checksums below. The DEF files are
byte-equal. The GDS files differ only in the write dates that the GDS writer
puts into the BGNLIB record and each BGNSTR record, and are equal with those
dates zeroed.

=======  ===========  ================================  ================================  ================================
release  file         run 21, bytes                     run 23, bytes                     both, GDS dates zeroed
=======  ===========  ================================  ================================  ================================
1.0      final DEF    c115c9c8a47b5b25cd20093b132421d0  c115c9c8a47b5b25cd20093b132421d0  -
1.0      GDS          fdccc66084fe0a480e5793287ccad169  aafdb77e92bed72174c67bfb98209fc5  8fd79a14a96fbf02b54b6f1cf29eaf1d
1.1      final DEF    38dfcb2ffe9d470a6396bceb0e017ab6  38dfcb2ffe9d470a6396bceb0e017ab6  -
1.1      GDS          c2846cd2224fbe9ecde4e0758808a317  96586c39fe4e8d05fead975639b9aea6  df698227f205fc645bd0de60a8361946
1.3      final DEF    d67dc24b28594f55b876b54a7305d04f  d67dc24b28594f55b876b54a7305d04f  -
1.3      GDS          e5bde9b19331707e758e7ecaee404a1a  3534bd2bc52919c26fe7a24172ab5bc3  82a88b178d2de6f07b808f6d90a1deb5
=======  ===========  ================================  ================================  ================================

The digest stops on a GDS cut inside a record (tests/cases), and was seen to
do so.

Run 24 is the sign-off command's release run of signoff/dp_bam_bank.toml,
made with `--release -j 8` on commit f868e26 after run 23. No input of the
build changed between the two commits, so the release run read run 23's
build. Commit f868e26 is release 1.4 and carries the tag v1.4. The run took 8
minutes 7 seconds and gave SIGNOFF PASS with nothing open, and the recorded
figures compared equal. Its mutant draw left the survivors 5, 11 and 98. The
last lines of its report are below::

    PASS  mutants      2 of 2 items passed, 482 s
    PASS  goals        16 of 16 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dp_bam_bank: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

CI ran on a clean clone of commit f868e26 with an empty home directory and
passed its 13 steps in 4 minutes 55 seconds, while the release run used 8
threads beside it.

5 Before and after
==================

The table below gives the bench before release 1.4, in run 21, and after it,
in run 23. Simulated time is the sum over the runs, and the bench time is the
sign-off command's figure for the runs on RTL.

===================================  ===========================  ===========================
figure                               run 21                       run 23
===================================  ===========================  ===========================
runs, release 1.0                    10                           11
runs, releases 1.1 and 1.3           11                           12
gatesim items, 1.0 / 1.1 / 1.3       20 / 22 / 22                 22 / 24 / 24
lines covered, every release         666 of 668                   668 of 668
branches covered, 1.0 / 1.1 / 1.3    311 / 311 / 311 of 314       312 / 313 / 313 of 314
mutants caught, release 1.0          27 of 30, 18 of 20 control   27 of 30, 18 of 20 control
mutants caught, release 1.1          28 of 30, 19 of 20 control   28 of 30, 19 of 20 control
mutants caught, release 1.3          28 of 30, 18 of 20 control   28 of 30, 19 of 20 control
simulated time, 1.0 / 1.1 / 1.3      154 / 165 / 165 us           176 / 215 / 215 us
bench time on RTL, 1.0 / 1.1 / 1.3   0.57 / 0.65 / 0.76 s         0.68 / 0.64 / 0.80 s
===================================  ===========================  ===========================

The new runs add about 22 us of simulated time to release 1.0 and 50 us to
releases 1.1 and 1.3, and the runs on RTL stay under 1 s together, against the
bench's limit of 40 s. The bench time varies by a few hundredths of a second
between identical runs. The control share of release 1.3 rose because mutant
101, left undecided by the sign-off command in run 21, was proved equivalent
in run 23. No mutant was caught by the new checks that was not caught before,
since the draws' survivors have no port-visible test (section 3), and mutant
111 was caught before only by the margin of the AHB crossing.

6 Not checked
=============

The weaknesses below were found while the checks were written or faulted, and
each stands in signoff/pending.

- The link monitor allows up to 40 lost words for each link reset. Only
  link_first_access bounds the loss by the words undelivered at the reset.
- TUNn_CREDITS is read 21 to 28 core cycles after a link reset ends in
  link_first_access and 35 to 38 in reset_link, so a wrong O shown only during
  the reset or just after it passes both runs. The credits and errors runs
  catch one shown during the reset.
- The parts of the TUNn_CREDITS check for an occupancy over L, for unused bits
  and for an ERROR answer had no fault of their own.
- reset_link has no check for a credit beat while the link is stopped, and
  passes on link_read_in_reset.sed. link_first_access and errors check it.
- No run clears UNDERRUNn by its W1C write around a link release.
- reset_core's check that no credit, word or credit beat follows the first
  beats after a core reset was not seen failing.
- No run sends a beat on edge 3 after core_rst_n rises, where either outcome
  is allowed, and one more reset synchronizer stage passes release 1.0's
  bench, since edge 4 still takes the beat.
- With the other tunnel streaming, the credit_fault sweeps send one kind of
  beat on each edge, and the streaming tunnel pauses from the disable to the
  beat but for one packet of two beats.
- reset_ahb's check that a write on the first edge of hresetn has no effect
  cannot fail as written, and its check that a cut write is never done after
  the release sees only a late one. The new sweeps do not see a replay of the
  last request after a release, which the earlier W1C check does.
- The faults of the bench checks were run at one seed each, mostly on release
  1.0's or release 1.1's RTL.
