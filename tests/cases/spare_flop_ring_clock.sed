# ------------------------------------------------------------------
# spare_flop_ring_clock.sed    moves a spare flop onto the ring clock
# ------------------------------------------------------------------

/^NETS /,/^END NETS/{
s/ ( spare_1_1_flop CLK )//
s/^\( *- clknet_0_clk_ring .*\)\( + USE CLOCK\)$/\1 ( spare_1_1_flop CLK )\2/
}
