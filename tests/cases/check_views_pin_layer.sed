# ----------------------------------------------------------------------------
# check_views_pin_layer.sed   abstract with sw_rx_valid moved to M5
# ----------------------------------------------------------------------------
/^  PIN sw_rx_valid$/,/^  END sw_rx_valid$/s/LAYER M4 ;/LAYER M5 ;/
