# ------------------------------------------------------------------
# kit_update_cells_stale.sed    kit update table with one stale row
# ------------------------------------------------------------------
# The AOI21x1 row names a C input that the kit's cell does not have
s/^\(AOI21x1  *\)!(A1\*A2 + B)/\1!(A1*A2 + C)/
