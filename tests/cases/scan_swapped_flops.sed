# ------------------------------------------------------------------
# scan_swapped_flops.sed    two flops of chain 2 swapped
# ------------------------------------------------------------------
# Swap the names of the flops at positions 4 and 5 of scan chain 2
/^ 2 \+4 /{
  N
  s/^\( 2 \+4 \)\(\S\+\)\( [01]\)\n\( 2 \+5 \)\(\S\+\)\( [01]\)$/\1\5\3\n\4\2\6/
}
