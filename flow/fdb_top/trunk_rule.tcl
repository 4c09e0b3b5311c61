# Trunk rule for detailed route
source $::env(FLOW_DIR)/common.tcl

read_db $stage_dir/5_1_grt.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Keep the double width on the top layer alone
# Wide via landings at the repeater pins broke the router's rectangle-only
# rule on M2 to M6 (75 markers after ten repair passes), while the trunk's
# arms all run on the top layer. The global route already reserved the
# wider tracks there.
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set below [[$tech findRoutingLayer [expr {$top_level - 1}]] getName]
set rule [list M1:$below *1 $::env(MAX_ROUTING_LAYER) *2]
create_ndr -name clock_trunk_route -width $rule -spacing $rule
set wide [$block findNonDefaultRule clock_trunk]
set narrow [$block findNonDefaultRule clock_trunk_route]
set nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $wide} {
    $net setNonDefaultRule $narrow
    incr nets
  }
}
if {$nets == 0} {
  error "no net carries the rule clock_trunk"
}
puts "Trunk nets on the routing rule: $nets"

save_stage 5_1_grt.odb
