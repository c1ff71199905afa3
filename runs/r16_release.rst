.. ---------------------------------------------------------------------------
.. r16_release.rst   run 16, the release run of dp_bam 1.1
.. ---------------------------------------------------------------------------

=====================
Run 16: release 1.1
=====================

Run 16 is the sign-off command's release run of the ECO configuration,
signoff/dp_bam_eco.toml, made on commit 7c4481c after `make signoff` from a
clean checkout (run 15, commit 5c12aee). The two commits differ in documents,
in runs/signoff.csv, whose figures run 15 recorded, and in a Makefile target
that draws the README picture. No input of the build changed between them, so
the release run read run 15's build. Commit 7c4481c is release 1.1 and carries
the tag v1.1.

The command ran with `--release -j 8` and took 10 minutes 42 seconds. It gave
SIGNOFF PASS with nothing open, and the recorded figures of run 15 compared
equal. The last lines of its report are below::

    PASS  frozen       6 of 6 items passed, 129 s
    PASS  mutants      2 of 2 items passed, 636 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dp_bam_eco: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

The figures are those of run 15: setup WNS +113.8 ps at SS in mode func, worst
hold +9.9 ps (shift, FF), one cell added, none moved and three nets rerouted
against release 1.0, 5,751.6 um2 of standard cells, 218,392 um of routed wire,
42.5 mW at TT and 1.14% of IR drop. The project's own checks and the view check
passed in run 15 and were not repeated here. Release 1.0's configuration was
not run again: it passed in run 15 on the same build.

CI ran on a clean clone of commit 7c4481c with an empty home directory and
passed its 12 steps in 6 minutes 35 seconds, while the release run used 8
threads beside it.

Not checked: the release run drew the same DRC windows as the runs before it
(47 of 234), and the figures of paths that touch the SRAMs, the SRAM power and
the IR drop rest on the SRAM's typical-only model and assumed power and are
estimates.
