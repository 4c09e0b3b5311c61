# Global placement
source $::env(FLOW_DIR)/common.tcl

load_stage 2_5_scan.odb

# Place, timing-driven unless the level turns it off
set timing_driven {}
if {![info exists ::env(GPL_TIMING_DRIVEN)] || $::env(GPL_TIMING_DRIVEN)} {
  set timing_driven -timing_driven
}
global_placement {*}$timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Stitch the scan chains
# The stitch removes the ties on scan_out, which leaves the resizer of this
# session with stale cells, so repair follows in a session of its own.
source $::env(FLOW_DIR)/scan_stitch.tcl

save_stage 3_1_global_place.odb
