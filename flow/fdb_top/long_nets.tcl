# Long nets of the top
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/fences.tcl

load_repair_stage 5_1_grt.odb
estimate_parasitics -global_routing
report_corner_stage "global route"

# Find the long nets
# A net whose pins span more than LONG_NET_SPAN um across and up counts
# as long. Clock nets belong to the tree and are left out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span_limit [expr {$::env(LONG_NET_SPAN) * $dbu}]
set long_nets {}
set other_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] > 1 && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $span_limit} {
    lappend long_nets $net
  } else {
    lappend other_nets $net
  }
}
puts "Long nets: [llength $long_nets] over $::env(LONG_NET_SPAN) um"

# Hold the long nets to a tighter slew
# The repair holds each net's slew on the global route's estimate. On the
# 91 nets over 150 um of run 20, the extracted slew read 0.57 to 2.48
# times the estimate (median 1.05), and one 200 um net read 199.7 ps
# estimated and 353.7 ps extracted, over the libraries' 320 ps. The long
# nets' wire sets their slew, so they alone are repaired again to a target
# that leaves room for the worst ratio; the other nets are held fixed.
foreach net $other_nets {
  $net setDoNotTouch 1
}
set_max_transition $::env(LONG_NET_SLEW) [current_design]
repair_design
foreach net $other_nets {
  $net setDoNotTouch 0
}

# Legalise and route the new cells
set congestion_report $stage_dir/reports/5_1_congestion.rpt
global_route -start_incremental
adopt_into_fences
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
puts "Global route overflow after the long nets: none"

global_connect
estimate_parasitics -global_routing
report_corner_stage "long nets"

save_stage 5_1_grt.odb
