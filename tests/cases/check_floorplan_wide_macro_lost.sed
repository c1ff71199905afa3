# ----------------------------------------------------------------------------
# check_floorplan_wide_macro_lost.sed   tunnel 1's odd macro missing
# ----------------------------------------------------------------------------
/^ *- g_tunnel\\\[1\\\]\.u_buffer\.u_odd\.u_macro fakeram_256x128 /d
