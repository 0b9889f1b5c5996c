# Repair rounds on extracted parasitics of the routed design, each routed and extracted
# again by the router's own command (sourced by flow/eco.tcl)

repair_routed_timing -rounds $::env(ECO_ROUNDS) -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -hold_margin $::env(HOLD_SLACK_MARGIN) -extract_args $extract_args -route_args $route_args
