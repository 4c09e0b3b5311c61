# Trunk rule for detailed route
source $::env(FLOW_DIR)/common.tcl

read_db $stage_dir/5_1_grt.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Keep the wide rule on the top layer alone
# Wide via landings at the repeater pins broke the router's rectangle-only
# rule on M2 to M6 (75 markers after ten repair passes), while the trunk's
# arms all run on the top layer. The global route already reserved the
# wider tracks there.
# The top layer's width is three times its minimum, not two: the deck's
# M7.W.3 forbids an M7 piece shorter than 0.641 um whose width is an even
# multiple of the minimum 0.032 um, and one such piece of the double-width
# trunk (0.576 um long, 0.640 um with its end extensions) broke it in the
# first 1.2 build. An odd multiple cannot break that rule at any length.
# The spacing stays at twice the minimum.
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set below [[$tech findRoutingLayer [expr {$top_level - 1}]] getName]
set width_rule [list M1:$below *1 $::env(MAX_ROUTING_LAYER) *3]
set spacing_rule [list M1:$below *1 $::env(MAX_ROUTING_LAYER) *2]
create_ndr -name clock_trunk_route -width $width_rule -spacing $spacing_rule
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
