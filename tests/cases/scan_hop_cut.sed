# ------------------------------------------------------------------
# scan_hop_cut.sed    cuts the scan input of chain 0's second flop
# ------------------------------------------------------------------

/^NETS /,/^END NETS/s/ ( u_lane7\.u_buffer\.g_entry\\\[2\\\]\.stored\\\[21\\\]\$_DFF_P_ SI )//
