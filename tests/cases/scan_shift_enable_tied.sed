/\\u_ahb\.ahb_hrdata\[5\]\$_SDFFE_PP0P_ /,/\.SI(/ s/\.SE([^)]*)/.SE(1'b0)/
