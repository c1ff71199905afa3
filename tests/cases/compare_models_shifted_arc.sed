# compare_models_shifted_arc.sed   bad input for scripts/compare_models.py
# Applied with sed -E to a copy of a timing model: the first hold table's
# first value of ahb_haddr[11] 5 ps larger.
0,/values\("250\.66,/s//values("255.66,/
