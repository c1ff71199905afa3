# ----------------------------------------------------------------------------
# compare_abstract_order_swap.sed   two pins swapped on one side
# ----------------------------------------------------------------------------
# Bad input for make compact-abstract (scripts/compare_abstract.py --order): a
# copy of the derivative's abstract (sed -E) with la_gen and la_up, neighbours
# on the west edge, exchanging their places.
s/^(  (PIN|END) )la_gen$/\1la_up_swapped/
s/^(  (PIN|END) )la_up$/\1la_gen/
s/^(  (PIN|END) )la_up_swapped$/\1la_up/
