# ------------------------------------------------------------------
# reset_gate_tied_off.sed    lane 0 link output gate tied off
# ------------------------------------------------------------------
# Tie off the enable of lane 0's link output clock gate, so that its
# registers never see a clock edge and take no reset
/^ *ICGx[0-9]*_ASAP7_75t_[LRS]* *\\u_lane0\.u_link\.u_output_gate\.u_icg /,/;/ s/\.ENA([^)]*)/.ENA(1'b0)/
