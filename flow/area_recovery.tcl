# Area recovery on the global routes, ahead of detailed routing
#
# At 800 ps the repairs from the tree to global routing took utilization over 62%. Cells off
# the critical paths are sized down and moved to slower flavors until the setup margin
# binds, which also gives back the leakage of the flavors that repair chose. It runs in the
# routing stage's own session: as a hook of the global-route stage, after that stage's
# repair in the same session, the router's timing repair took every change back.

global_route -start_incremental
estimate_parasitics -global_routing
report_design_area
repair_timing -recover_power $::env(AREA_RECOVERY) -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
