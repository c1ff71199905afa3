.. ---------------------------------------------------------------------------
.. r13_release.rst   run 13, the release run of dp_bam 1.0
.. ---------------------------------------------------------------------------

=====================
Run 13: release 1.0
=====================

Run 13 is the sign-off command's release run, made on commit 6ac3e85 after
`make signoff` from a clean checkout (run 12, commit 0f7d10c). The two commits
differ only in documents and in runs/signoff.csv, whose figures run 12 recorded,
so no input of the build changed between them and the release run read run
12's build. Commit 6ac3e85 is release 1.0 and carries the tag v1.0.

The command ran with `--release -j 8` and took 10 minutes 6 seconds. It gave
SIGNOFF PASS with nothing open, and the recorded figures of run 12 compared
equal. The last lines of its report are below::

    PASS  mutants      2 of 2 items passed, 600 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dp_bam: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults

The figures are those of run 12: setup WNS +166.3 ps at SS in mode func, worst
hold +9.9 ps (shift, FF), 32,552 logic cells, 5,751.5 um2 of standard cells,
218,363 um of routed wire, 42.5 mW at TT and 1.14% of IR drop. The project's own
checks and the view check passed in run 12 and were not repeated here.

CI ran on a clean clone of commit 6ac3e85 with an empty home directory and
passed its 11 steps in 5 minutes 51 seconds.

Not checked: the release run drew the same DRC windows as the runs before it
(47 of 234), and the figures of paths that touch the SRAMs, the SRAM power and
the IR drop rest on the SRAM's typical-only model and assumed power and are
estimates.
