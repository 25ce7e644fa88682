# ------------------------------------------------------------------
# flow_unconstrained_output.sdc    wr_ready left without output delay
# ------------------------------------------------------------------

source constraints/func.sdc

# The flow check must reject the unconstrained endpoint that this leaves.
unset_output_delay -clock clk_pipe [get_ports wr_ready]
