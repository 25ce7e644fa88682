# ------------------------------------------------------------------
# slvt_excess.sed    common cells turned to SLVT
# ------------------------------------------------------------------
# Turn every buffer, inverter, AND and XOR cell of the placed design
# into its SLVT twin
/^COMPONENTS/,/^END COMPONENTS/ s/ \(\(BUF\|INV\|HB\|AND\|XOR\|XNOR\)[A-Za-z0-9]*_ASAP7_75t\)_[LR] / \1_SL /
