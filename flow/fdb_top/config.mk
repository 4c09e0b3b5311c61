# Top flow settings

# Design
export PLATFORM        = asap7
export DESIGN_NAME     = fdb_top
export DESIGN_NICKNAME = fdb_top
export WORK_HOME       = $(CURDIR)/build/fdb_top/orfs
export STAGE_DIR       = $(CURDIR)/build/fdb_top
export FLOW_DIR        = $(CURDIR)/flow
RTL_DIR               ?= $(CURDIR)/rtl
export VERILOG_FILES   = $(filter-out %/fdb_slice.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE        = $(CURDIR)/constraints/fdb_top_func.sdc

# Slice abstract and the port driver's library
# The slice is a hard macro here: its source is left out and synthesis takes
# the cell from its timing view. The SRAM view is listed only because the
# frontend checks the other slice modules' sources too.
export SLICE_VIEW_DIR  = $(CURDIR)/build/fdb_slice/views
export ADDITIONAL_LEFS = $(SLICE_VIEW_DIR)/fdb_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEW_DIR)/fdb_slice_slow.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# Synthesis
export CORNER                  = WC
export ASAP7_USE_VT            = LVT SLVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_CLOCK_PERIOD_IN_PS  = 941
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 0

# Floorplan
export SPINE_WIDTH    = 40
export BAND_HEIGHT    = 20
export CHANNEL_MAX    = 10
export PIN_LAYERS     = M5 M7

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# Scan
export SCAN_CHAINS       = 4
export SCAN_CHAIN_OFFSET = 32
export SCAN_GROUPS       = quadrants
