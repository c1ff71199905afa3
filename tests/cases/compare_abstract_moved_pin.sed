# Bad input for make fast-abstract (scripts/compare_abstract.py): a copy of the
# grade's abstract with ahb_haddr[0] moved 0.108 um east along the north edge.
/^  PIN ahb_haddr\[0\]$/,/^  END ahb_haddr\[0\]$/s/RECT  31\.392 123\.036 31\.416 /RECT  31.500 123.036 31.524 /
