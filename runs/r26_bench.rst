.. ---------------------------------------------------------------------------
.. r26_bench.rst   runs 26 and 27, release 1.4.1 testbench
.. ---------------------------------------------------------------------------

===============================
Runs 26 and 27: testbench 1.4.1
===============================

Release 1.4.1 makes the testbench right at any core period and closes its
listed weaknesses. Only tb/, the bench hunks of eco/counted_beats.patch, the
bench steps of CI and the configuration of the 1.2 GHz grade changed for it.
The RTL hunks of both patches are byte-equal to release 1.4's. The functional
constraints now take the core period from a variable (commit 8aa3bda), which
the timer reads back unchanged for releases 1.0, 1.1 and 1.3. No run, check,
assertion, bound or watchdog was removed or loosened, and no run was added
(11 runs in release 1.0, 12 in releases 1.1 and 1.3).

Run 26 was `make signoff` from a clean checkout of commit d3a2c85, which
rebuilt release 1.0, applied the release 1.1 ECO and the release 1.3 bank
gates and signed off all three with the new bench. Run 27 is the release run
of the release 1.3 configuration on run 26's build.

1 Core period
=============

The sign-off command runs the bench at the first clock's period. The bench
used fixed ns for some waits that count core cycles, so with core_clk at
0.833 ns link_first_access failed 32 times, first with
`first payload beat driven at 472.244 ns, expected after the header gap`.
Every wait, window, sweep and bound that counts what the core does is now
written in core periods, and every phase swept inside a core cycle covers the
same fractions of the period. Waits in hclk or link-clock time, link reset
durations and waits that only let traffic flow stay in ns. dp_bam block
specification, section 15.1 states the rule. The changes are listed below.

- core_clk runs at exactly the given period. Each half of 0.833 ns had
  rounded to 0.417 ns, so the clock ran at 0.834 ns.
- link_first_access places each link release, and its four phases, in core
  periods after the header edge.
- reset_link sweeps the link reset over 0.05 to 0.95 of a core period in
  steps of 0.1. Its last two steps in ns fell after the next core edge at
  0.833 ns.
- Release 1.1's reset_core puts the hclk edge that releases the reset at
  0.23, 0.48, 0.73 and 0.98 of a core period after a core_clk edge, by one
  stretched hclk low phase just before the release.
- The waits for the gates to close and the manager to go idle, wake's link
  reset that must outlast the idle timeout, and the first read of
  reset_link's held-underrun check are in core periods.

At 1.0 ns every run log is identical to release 1.4's but for reset_core of
releases 1.1 and 1.3, whose hclk alignment moved by 4 ns. Design review case
G4 is still forced at 0.833 ns: on link_first_read_lost.patch (release 1.3)
link_first_access fails at both periods and reset_link passes::

    1.0 ns    ERROR 805.204 ns [link_first_access] dp0: data word 0000000000000000 with none outstanding (stale or repeated)
    0.833 ns  ERROR 713.851 ns [link_first_access] dp0: data word 0000000000000000 with none outstanding (stale or repeated)

2 Checks added or tightened
===========================

Each check below was seen to fail on a bad input in tests/cases, applied to a
scratch copy of the release named. The lines are the first ERROR line of the
run on the bench of commit d3a2c85, at 1.0 ns and then at 0.833 ns. The bench
before release 1.4.1 passed the run on the fault unless the entry says
otherwise.

Period rule:

- reset_link's held TUN0_UNDERRUNS, first read 100 core periods into the long
  link reset (tightened), on link_reset_underruns_late.patch, release 1.0.
  The earlier bench at 0.833 ns passed this check and failed only through the
  final counts::

      ERROR 8700.530 ns [reset_link] TUN0_UNDERRUNS counts from 585 to 597 during a link reset
      ERROR 8312.530 ns [reset_link] TUN0_UNDERRUNS counts from 616 to 630 during a link reset

Link resets (releases 1.0 and 1.3):

- Words lost across each link reset bounded by the link FIFO's 32 entries,
  counting only data slots where one setting is in force, in every run
  (tightened from 40), on link_reset_flushes_gearbox.sed. The earlier bench
  failed only in wake::

      ERROR 1864.405 ns [reset_link] dp0: 24 words lost across a link reset, at most 21 data words were in the link FIFO
      ERROR 1876.750 ns [reset_link] dp0: 23 words lost across a link reset, at most 20 data words were in the link FIFO

- No credit beat from the tenth core edge of a link reset to its release, in
  every run (added), on link_read_in_reset.sed; and the occupancy of packets
  stored during a reset of an idle tunnel (added), on the same fault::

      ERROR 21115.200 ns [reset_link] tunnel 0: credit beat of 1 on core edge 20 of a link reset, with the re-pacer stopped
      ERROR 19938.888 ns [reset_link] tunnel 0: credit beat of 1 on core edge 20 of a link reset, with the re-pacer stopped
      ERROR 21176.530 ns [reset_link] TUN0_CREDITS reads 001500c6 with packets stored during a link reset, limit 198, at least 23 entries stored

- TUNn_CREDITS read during each of 48 link resets (added), on
  link_credits_in_reset.sed and link_occupancy_in_reset.sed. The earlier bench
  also failed on both, in credits and errors::

      ERROR 9752.530 ns [reset_link] TUN0_CREDITS reads 00bd00bd during a link reset, limit 198, at least 147 entries stored
      ERROR 9376.530 ns [reset_link] TUN0_CREDITS reads 00b700b7 during a link reset, limit 198, at least 143 entries stored
      ERROR 9752.530 ns [reset_link] TUN0_CREDITS reads 01bd00c6 during a link reset, limit 198, at least 147 entries stored
      ERROR 9376.530 ns [reset_link] TUN0_CREDITS reads 01b700c6 during a link reset, limit 198, at least 143 entries stored

- TUNn_CREDITS taken on each core edge from 2 before to 21 after a link
  release, both tunnels (added), on link_credits_after_release_16.patch
  (release 1.0)::

      ERROR 11076.530 ns [reset_link] TUN1_CREDITS reads 01690169 taken on core edge 3 after a link reset, limit 365, at least 0 entries stored
      ERROR 10576.530 ns [reset_link] TUN1_CREDITS reads 01670167 taken on core edge 3 after a link reset, limit 365, at least 0 entries stored

- UNDERRUN0 cleared by its W1C write during a link reset (added), on
  underrun_clear_in_link_reset.sed::

      ERROR 7464.530 ns [reset_link] IRQ_STATUS.UNDERRUN0 reads 1 after its W1C write during a link reset, TUN0_UNDERRUNS 1 then 1
      ERROR 7092.530 ns [reset_link] IRQ_STATUS.UNDERRUN0 reads 1 after its W1C write during a link reset, TUN0_UNDERRUNS 1 then 1

- No underrun counted after a release with entries buffered (added), on
  link_release_counts_underrun.patch (release 1.0)::

      ERROR 9712.530 ns [reset_link] IRQ_STATUS.UNDERRUN0 reads 1 and TUN0_UNDERRUNS 8 after a link release with entries buffered, 7 before it
      ERROR 9344.530 ns [reset_link] IRQ_STATUS.UNDERRUN0 reads 1 and TUN0_UNDERRUNS 8 after a link release with entries buffered, 7 before it

- UNDERRUNn of an idle tunnel kept through a link reset without a write, and
  cleared by a W1C write taken on core edges -6 to 8 of the release (added), on
  underrun_cleared_by_link_reset.sed. The clear part also fails on
  underrun_clear_in_link_reset.sed at edges -6, 0, 1 and 2, so the core leaves
  the link reset from edge 3::

      ERROR 22432.530 ns [reset_link] IRQ_STATUS.UNDERRUN0 reads 0 and TUN0_UNDERRUNS 191 (191 before) after a link reset of the idle tunnel without a W1C write
      ERROR 21216.530 ns [reset_link] IRQ_STATUS.UNDERRUN0 reads 0 and TUN0_UNDERRUNS 165 (165 before) after a link reset of the idle tunnel without a W1C write

Core reset (reset_core):

- A header on edge 3 after core_rst_n rises and its payload on edge 4 give the
  counts of one outcome, taken or ignored (added, every release), on
  reset_core_sop_late.sed (release 1.0, then 1.3)::

      ERROR 7844.530 ns [reset_core] header on edge 3 and its payload beat on edge 4 after core reset: DROP_PACKETS reads 0 and LOST_BEATS 2, expected 1 and 2 (taken) or 0 and 1 (ignored)
      ERROR 7380.530 ns [reset_core] header on edge 3 and its payload beat on edge 4 after core reset: DROP_PACKETS reads 0 and LOST_BEATS 2, expected 1 and 2 (taken) or 0 and 1 (ignored)

- The same trial counts edge 4 exactly on release 1.0, whose ingress gate is
  held for the edge after the reset (added), on reset_core_ingress_no_tail.sed::

      ERROR 7844.530 ns [reset_core] header on edge 3 and its payload beat on edge 4 after core reset: DROP_PACKETS reads 0 and LOST_BEATS 0, expected 1 and 2 (taken) or 0 and 1 (ignored)
      ERROR 7380.530 ns [reset_core] header on edge 3 and its payload beat on edge 4 after core reset: DROP_PACKETS reads 0 and LOST_BEATS 0, expected 1 and 2 (taken) or 0 and 1 (ignored)

- After each first-beat trial both tunnels are enabled with nothing sent, and
  no word may appear and each path must get its whole limit (added, replacing
  the TUNn_CREDITS read that could not see an entry already moved to the read
  slots), on reset_core_enable_settle.patch. On release 1.0 the run's first
  line is the edge-3 check above and this check follows at 8104.530 ns
  (`dp0 presented a word with nothing sent`). On release 1.1 the earlier bench
  also failed, through its exact counts, which print first::

      ERROR 6916.530 ns [reset_core] payload beat on edge 2, header and payload on edges 4 and 5 after core reset: DROP_PACKETS reads 0 and LOST_BEATS 0, expected 1 and 2

AHB reset (reset_ahb, release 1.0):

- The write on the first edge of hresetn now carries data that the register
  does not hold, so its check can fail (tightened), on
  reset_ahb_first_edge_write.patch. The 14-wait-state bound prints first, and
  the earlier bench failed only through it; the check's own line follows at
  the same time, `IRQ_ENABLE reads 00000009 after hresetn that cut a write 0
  edges into it, expected 6`::

      ERROR 2564.530 ns [reset_ahb] first transfer after hresetn that cut a write 0 edges into it took 16 wait states
      ERROR 2532.530 ns [reset_ahb] first transfer after hresetn that cut a write 0 edges into it took 15 wait states

- A W1C write of IRQ_STATUS.LANE cut at each of 10 edges in both toggle
  parities, with LANE set again during the reset, must leave LANE set after the
  release (added), on reset_ahb_cut_reissued.patch. The wait-state bound prints
  first here too, and the sweep's line follows at 10940.530 ns at 1.0 ns
  (`the cut write was done after the release`)::

      ERROR 4040.530 ns [reset_ahb] first transfer after hresetn that cut a write 2 edges into it took 16 wait states
      ERROR 3840.530 ns [reset_ahb] first transfer after hresetn that cut a write 2 edges into it took 15 wait states

Beats sent without credit (credit_fault, release 1.1 at 1.0 ns, release 1.3 at
0.833 ns):

- With the other tunnel streaming, both kinds of beat on edges t + 14 to
  t + 21 (added), on credit_fault_header_t17_busy.patch::

      ERROR 25128.530 ns [credit_fault] tunnel 0 disabled, tunnel 1 streaming, header beat on edge t + 17: DROP_PACKETS rose by 0, expected 1
      ERROR 22420.530 ns [credit_fault] tunnel 0 disabled, tunnel 1 streaming, header beat on edge t + 17: DROP_PACKETS rose by 0, expected 1

- The streaming tunnel's packets run back to back across the disable, the
  clear beat and the guard, one ending on the edge before the beat and the
  next starting on the edge after it (tightened), on
  credit_fault_closing_blocks.patch::

      ERROR 20788.530 ns [credit_fault] tunnel 0 disabled, tunnel 1 streaming, header beat on edge t + 12: DROP_PACKETS rose by 3, expected 1
      ERROR 18540.530 ns [credit_fault] tunnel 0 disabled, tunnel 1 streaming, header beat on edge t + 12: DROP_PACKETS rose by 3, expected 1

Eight of the ten rows of signoff/pending that listed bench weaknesses are
closed by these checks. Two rows stand:

- bench_core_reset_edge4: a core reset synchronizer with one more stage
  passes every run of every release. Its first edge out of reset is edge 4,
  which dp_bam interface, section 7 allows, so no port shows it. The row's
  earlier claim that release 1.1's exact counts catch it was wrong.
- bench_link_credits_parts (new): the parts of the TUNn_CREDITS checks around
  a link reset for unused bits and for an ERROR answer had no fault of their
  own.

3 Runs at both periods
======================

Every run passes on releases 1.0, 1.1 and 1.3 at 1.0 ns and at 0.833 ns on
commit d3a2c85. The runs at 0.833 ns of releases 1.0 and 1.1 used copies of
their configurations with core_clk at 0.833 ns, and release 1.3's is the
grade's configuration, `make fast-bench`. The bench time is the sign-off
command's figure for all runs on RTL, against its limit of 40 s.

=======  =====  ===========  =============  ===============
release  runs   1.0 ns       0.833 ns       bench time,
                                            1.0 / 0.833 ns
=======  =====  ===========  =============  ===============
1.0      11     all pass     all pass       0.68 / 0.73 s
1.1      12     all pass     all pass       0.99 / 0.86 s
1.3      12     all pass     all pass       0.94 / 0.86 s
=======  =====  ===========  =============  ===============

The bench time varies by about 0.2 s between identical runs on the shared
machine. reset_link now simulates about 29 us at 1.0 ns against its 40 us
watchdog, and credit_fault 34 us.

4 Sign-off
==========

Run 26 took 53 minutes 49 seconds at 8 threads and gave SIGNOFF PASS for all
three configurations, dp_bam (28 checks), dp_bam_eco (29) and dp_bam_bank
(29), and every project check passed on each: clock reports, SLVT share,
floorplan and scan, credit latency, four-state, equivalence, scan shift on the
routed netlist, the frozen exceptions of release 1.3, the views and the port
arcs of release 1.3 against release 1.1. The bench runs passed on the RTL and
on the synthesized and routed netlists of every release (gatesim 22 items in
release 1.0 and 24 in releases 1.1 and 1.3). `make signoff` recorded
runs/signoff.csv, whose figures came out equal to run 23's, so the file did
not change.

Coverage and mutants are those of run 23. Every release covers all 668 lines,
and 312 (release 1.0) and 313 (releases 1.1 and 1.3) of 314 branches. The
draw of release 1.0 catches 27 of 30 and 18 of 20 in control logic, with the
survivors 5, 8, 11, 90 and 99, and the draws of releases 1.1 and 1.3 catch 28
of 30 and 19 of 20, with the survivors 5, 11 and 98. dp_bam block
specification, section 15.4 gives the reason for each.

The layouts did not change. `make layout-digest` on run 26's build gave the
DEF checksums of run 23 and, with the write dates zeroed, its GDS checksums,
as listed below.

=======  ===========  ================================  ================================
release  file         run 23                            run 26
=======  ===========  ================================  ================================
1.0      final DEF    c115c9c8a47b5b25cd20093b132421d0  c115c9c8a47b5b25cd20093b132421d0
1.0      GDS, zeroed  8fd79a14a96fbf02b54b6f1cf29eaf1d  8fd79a14a96fbf02b54b6f1cf29eaf1d
1.1      final DEF    38dfcb2ffe9d470a6396bceb0e017ab6  38dfcb2ffe9d470a6396bceb0e017ab6
1.1      GDS, zeroed  df698227f205fc645bd0de60a8361946  df698227f205fc645bd0de60a8361946
1.3      final DEF    d67dc24b28594f55b876b54a7305d04f  d67dc24b28594f55b876b54a7305d04f
1.3      GDS, zeroed  82a88b178d2de6f07b808f6d90a1deb5  82a88b178d2de6f07b808f6d90a1deb5
=======  ===========  ================================  ================================

The same three DEF checksums came from a layout rebuild (`make bank-gds`) of
commit 1061032, made after the functional constraints began to derive their
bounds from the core period, and before any bench change.

CI ran on a clean clone of commit d3a2c85 with an empty home directory and
passed its 14 steps, the grade's bench among them, in 4 minutes 59 seconds
beside run 26.

5 Before and after
==================

The table below gives the bench before release 1.4.1, in run 23, and after
it, in run 26. The runs at 0.833 ns of the earlier bench were made on commit
d0ba392. The bench time is the sign-off command's figure for the runs on RTL at
1.0 ns.

===================================  ===========================  ===========================
figure                               run 23                       run 26
===================================  ===========================  ===========================
runs, release 1.0 / 1.1 / 1.3        11 / 12 / 12                 11 / 12 / 12
runs passing at 0.833 ns             10 / 11 / 11                 11 / 12 / 12
gatesim items, 1.0 / 1.1 / 1.3       22 / 24 / 24                 22 / 24 / 24
lines covered, every release         668 of 668                   668 of 668
branches covered, 1.0 / 1.1 / 1.3    312 / 313 / 313 of 314       312 / 313 / 313 of 314
mutants caught, release 1.0          27 of 30, 18 of 20 control   27 of 30, 18 of 20 control
mutants caught, releases 1.1, 1.3    28 of 30, 19 of 20 control   28 of 30, 19 of 20 control
bench time on RTL, 1.0 / 1.1 / 1.3   0.68 / 0.64 / 0.80 s         0.70 / 0.75 / 1.19 s
open bench rows in signoff/pending   10                           2
===================================  ===========================  ===========================

No mutant was caught by the new checks that was not caught before, since the
draws' survivors have no port-visible test.

6 Not checked
=============

The weaknesses below were found while the checks were written or faulted.
The first two stand in signoff/pending.

- One more core reset synchronizer stage passes every run of every release
  (bench_core_reset_edge4).
- The unused-bit and ERROR parts of the TUNn_CREDITS checks around a link
  reset had no fault of their own (bench_link_credits_parts).
- Every fault was run at seed 1 only. The faults of the new checks were run on
  the release copies named in section 2, none of the credit_fault faults on
  release 1.0, which has no credit_fault run.
- reset_link loses exactly 32 words against its bound of 32 in one trial, as
  the specification allows, so the loss bound has no margin there.
- The UNDERRUN0 clear during the long link reset relies on the bit being set
  before it, which it is at seed 1. After the long reset, the check that no
  underrun is counted prints a note instead of checking where the buffer may
  have drained, which did not happen in any run.
- The credit-beat check of stopped links skips the 300 core cycles after a
  configuration write, where a raised limit or an enable may send a beat.
- At 0.833 ns only the hclk edge that releases the core reset holds its named
  phase to core_clk. Other hclk-driven releases have no guard against landing
  on a core_clk edge, and the closest seen was 24 ps away. link_first_access
  and errors assert a link reset exactly on a core_clk edge at both periods,
  as before, so the simulator's event order decides which edge sees it.
- wait_words_left's bound of 4,000 core cycles waits for link-paced words, so
  it is 3,332 ns at 0.833 ns. It needs about 320 ns and was left in cycles
  rather than turned into a looser bound in ns.
- The faults of release 1.4's checks were not all run again. Those of the link
  resets and reset_core, and mutant 111 at each of the four hclk phases, were
  run at 0.833 ns on the core-period bench and failed, with their lines at 1.0
  ns equal to run 23's but for reset_core of release 1.1, whose lines moved by
  4 ns.

7 Release run
=============

Run 27 is the sign-off command's release run of signoff/dp_bam_bank.toml,
made with `--release -j 8` on commit f4a81e2 after run 26. No input of the
build changed between the two commits, so the release run read run 26's
build. Commit f4a81e2 is release 1.4.1 and carries the tag v1.4.1. The run took
8 minutes 29 seconds and gave SIGNOFF PASS with nothing open, and the recorded
figures compared equal. Its mutant draw left the survivors 11 and 98. The last
lines of its report are below::

    PASS  mutants      2 of 2 items passed, 468 s
    PASS  goals        16 of 16 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dp_bam_bank: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

CI ran on a clean clone of commit f4a81e2 with an empty home directory and
passed its 14 steps in 5 minutes 7 seconds, beside the release run.
