# ----------------------------------------------------------------------------
# shift.sdc   scan shift mode of the 1.2 GHz grade
# ----------------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] shift.sdc]
