# ------------------------------------------------------------------
# flow_unmatched_constraint.sdc    exception on a pin that is absent
# ------------------------------------------------------------------

source constraints/func.sdc

# The flow check must reject this false path, whose endpoint does not
# exist in the placed design.
set_false_path -to [get_pins u_no_such_register/D]
