# credit_fault_clear_after_guard.sed   bad input of the credit_fault run, release 1.1
# Applied with sed -E to a copy of rtl/bam_credit.sv: a path's clear beat waits
# while the other path is in its guard, so the clears of both come 18 edges apart.
s/\| state\[n\] == PATH_CLEAR;$/| (state[n] == PATH_CLEAR \&\& state[1 - n] != PATH_GUARD);/
