.. ---------------------------------------------------------------------------
.. README.rst   table of dp_bam implementation runs
.. ---------------------------------------------------------------------------

====
Runs
====

Each run that decided something has a record beside this table. Slack is at
the SS corner in mode func, in ps. Area is standard-cell area without macros.
Hold is the worst hold slack. A dash marks a figure the stage does not give.

The runs are listed below in the order in which they were made.

====  ==========  =======================  ======  =======  ======  ========  =====  =========  ============================
run   commit      stage reached            WNS     TNS      hold    overflow  DRC    area um2   record
====  ==========  =======================  ======  =======  ======  ========  =====  =========  ============================
1     749eddb     synthesis, DEPTH 8-32    0       0        -       -         -      4,671      r01_depth.rst
2     a00d345     placement                +57.5   0        -3.7    0         -      5,304      r02_trial_place.rst
====  ==========  =======================  ======  =======  ======  ========  =====  =========  ============================
