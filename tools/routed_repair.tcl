# REPAIR ON THE EXTRACTED ROUTES
# Sourced by the route stage's hook once cut resistances are set
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -hold_margin $::env(ROUTED_HOLD_MARGIN) -route_args [list -or_seed 7]
