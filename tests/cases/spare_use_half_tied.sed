# ------------------------------------------------------------------
# spare_use_half_tied.sed    a used spare NAND2 with one input tied
# ------------------------------------------------------------------

/^NETS /,/^END NETS/{
  s/ ( spare_1_1_nand0 A )//
  s/^\(    - _000003_ ( _000101_ Y )\)/\1 ( spare_1_1_nand0 A )/
  s/^END NETS/    - spare_1_1_nand0_y ( spare_1_1_nand0 Y ) ( _000102_ B ) + USE SIGNAL ;\n&/
  s/^\(    - wr_valid ( PIN wr_valid ) ( _000102_ A )\) ( _000102_ B )/\1/
}
