# ----------------------------------------------------------------------------
# check_views_lost_delay.sed   SDC without the la_up input delays
# ----------------------------------------------------------------------------
/^set_input_delay .*\[get_ports {la_up}\]$/d
