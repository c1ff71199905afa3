# ----------------------------------------------------------------------------
# func.sdc   functional mode of the 1.2 GHz grade
# ----------------------------------------------------------------------------

set core_period            833.0
set core_setup_uncertainty  25.0

source [file join [file dirname [file dirname [file normalize [info script]]]] func.sdc]
