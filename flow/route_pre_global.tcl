# Global routing settings

source $::env(PROJECT_DIR)/scripts/product_rules.tcl

# Derate M6 and M7 by 10% instead of the platform's 25%
# The IQ band's 257 wires cross the south memories on M6, which has 326 free tracks there. A 25%
# derate leaves 245 and the router gives up with overflow on M6 and M7 (run route-05).
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

# Repair slew with a margin on the global routes
# Repair stops at the Liberty limit of 320 ps, and routed wires read up to a third more: a select
# net of 38 loads read 300 ps at global routing and 400 ps on the final database, which also cost
# the worst setup path 150 ps in the gate it drives (run release-1.0). A margin of 30% repairs to
# 224 ps; at 20% the repair on the global routes took 172 buffers on 86 nets, against 101 on 50
# without a margin (run clock-01). The hook runs inside the stage's procedure, ahead of the repair.
set ::env(SLEW_MARGIN) 30

# Repair setup to a margin of 25 ps on the global routes
# The final database read 25 ps less setup slack than the global routes: -20.6 ps against -45.9 ps
# at the slow corner (run release-1.0). On the clock-01 tree the margin took the slack at global
# routing from -0.8 ps to +12.7 ps, with 25 endpoints left under the margin (run clock-01).
set ::env(SETUP_SLACK_MARGIN) 25

# Hold keeps the flow's margin of 10 ps on the global routes
# A margin of 20 ps found 7,824 endpoints under it (release 1.1 had 406 under 10 ps), took 54 minutes
# and 2.9% of cell area in hold buffers, and took setup on the global routes from +25.2 ps after its
# repair to -22.9 ps (scratch run s1 of closure-03). Release 1.1 read +9.4 ps of hold at the fast corner here and
# -2.9 ps on its final database.
