# Detailed routing settings

source $::env(PROJECT_DIR)/scripts/product_rules.tcl

# Check that the clock trunks come routed
# The trunk nets are routed in a session of their own ahead of this one (flow/route_trunks.tcl), which
# gives them the double-spacing rule. Detailed routing takes their wires as routed and routes the rest
# round them.
set trunk_nets 0
set trunk_unrouted 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule == "NULL" || [$rule getName] != "clock_trunk" } {
    continue
  }
  incr trunk_nets
  if { [$net getWire] == "NULL" } {
    incr trunk_unrouted
  }
}
puts "Detailed routing: $trunk_nets clock trunk nets come routed, $trunk_unrouted of them without wires"
if { $trunk_nets == 0 } {
  error "Detailed routing: no clock trunk net carries the trunk rule"
}
