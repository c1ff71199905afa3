# ----------------------------------------------------------------------------
# check_floorplan_wide_orient.sed   tunnel 1's even macro in orientation N
# ----------------------------------------------------------------------------
s/^( *- g_tunnel\\\[1\\\]\.u_buffer\.u_even\.u_macro fakeram_256x128 \+ FIXED \( [0-9]+ [0-9]+ \)) FN ;/\1 N ;/
