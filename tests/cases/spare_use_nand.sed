# ------------------------------------------------------------------
# spare_use_nand.sed    uses one spare NAND2 in the small case
# ------------------------------------------------------------------

# Inputs off the tie net onto _000003_ and wr_valid, and the output in
# place of wr_valid at the ingress AND
/^NETS /,/^END NETS/{
  s/ ( spare_1_1_nand0 A ) ( spare_1_1_nand0 B )//
  s/^\(    - _000003_ ( _000101_ Y )\)/\1 ( spare_1_1_nand0 A )/
  s/^\(    - wr_valid ( PIN wr_valid ) ( _000102_ A )\) ( _000102_ B )/\1 ( spare_1_1_nand0 B )/
  s/^END NETS/    - spare_1_1_nand0_y ( spare_1_1_nand0 Y ) ( _000102_ B ) + USE SIGNAL ;\n&/
}
