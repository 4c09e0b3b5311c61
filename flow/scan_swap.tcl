# Scan flop swap
source $::env(FLOW_DIR)/common.tcl

read_libraries
read_db $stage_dir/2_4_spares.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the flops
# The kit's scan flop SDFH has only QN, like DFFHQN, so D, CLK and QN move
# across unchanged and SE joins scan_enable. The flow's own scan_replace
# crashes on this kit, so the swap is done on the database.
set scan_enable [[$block findBTerm scan_enable] getNet]
set flops {}
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} [$master getName]]} {
    lappend flops $inst
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    lappend others "[$inst getName] ([$master getName])"
  }
}
if {[llength $others]} {
  error "flops with no scan twin: [lrange $others 0 9]"
}

# Replace each flop by its scan twin
# The new flop joins the old one's fence, if it had one. A fixed flop (a
# spare) keeps its place, which was laid out for the scan twin's width.
foreach inst $flops {
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set group [$inst getGroup]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  # Lift dont_touch from the flop's nets for the swap (a spare's tie net has it)
  set held {}
  dict for {pin net} $nets {
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      lappend held $net
      $net setDoNotTouch 0
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  foreach net $held {
    $net setDoNotTouch 1
  }
  [$scan findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  if {$status in {FIRM LOCKED}} {
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
}
puts "Swapped [llength $flops] flops for scan flops"

# Connect the new supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

save_stage 2_5_scan.odb
