# ------------------------------------------------------------------
# kit_update_cells_stale.sed    kit update table with two stale rows
# ------------------------------------------------------------------
# The AOI21x1 row names a C input that the kit's cell does not have
s/^\(AOI21x1  *\)!(A1\*A2 + B)/\1!(A1*A2 + C)/
# The AO32 row allows a first stage with three n devices in series
s/^\(AO32 (x1, x2)  .*  \)banned, three-stack first stage$/\1allowed/
