# Steps of the ECO stage (flow/eco_patch.tcl) that only the router has. The stage sources this file
# from ECO_HOOKS and calls these procedures by name.

# Mends the markers that detailed routing left, and returns how many remain.
proc eco_mend_route {} {
  return [finish_route]
}

# Setup and hold repair on extracted routes, with routing and extraction after each round.
proc eco_routed_repair {platform hold_margin} {
  repair_routed_timing -extract_args "-ext_model_file $platform/rcx_patterns.rules" -hold_margin $hold_margin -more_rounds
}
