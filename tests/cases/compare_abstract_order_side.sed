# ----------------------------------------------------------------------------
# compare_abstract_order_side.sed   one pin moved to another side
# ----------------------------------------------------------------------------
# Bad input for make compact-abstract (scripts/compare_abstract.py --order): a
# copy of the derivative's abstract (sed -E) with la_up moved from the west
# edge to the south edge, on M5 at 78 um.
/^  PIN la_up$/,/^  END la_up$/{
  s/LAYER M4 ;/LAYER M5 ;/
  s/RECT  0 [0-9.]+ 0\.084 [0-9.]+ ;/RECT  78 0 78.024 0.084 ;/
}
