# Slice flow settings

# Design
export PLATFORM        = asap7
export DESIGN_NAME     = fdb_slice
export DESIGN_NICKNAME = fdb_slice
export WORK_HOME       = $(CURDIR)/build/fdb_slice/orfs
export STAGE_DIR       = $(CURDIR)/build/fdb_slice
export FLOW_DIR        = $(CURDIR)/flow
RTL_DIR               ?= $(CURDIR)/rtl
export VERILOG_FILES   = $(filter-out %/fdb_top.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE        = $(CURDIR)/constraints/fdb_slice_func.sdc

# SRAM macro and the port driver's library
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# Synthesis
# Map at the slow corner with LVT first, so that flops and clock buffers are
# LVT. The stock adder map (FAx1, HAxp5) is left out because it is slow at
# this period.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT SLVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_CLOCK_PERIOD_IN_PS  = 941
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 0
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan
export CORE_UTILIZATION  = 53
export SLICE_OUTLINE     = 117.396 177.120
export CORE_ASPECT_RATIO = 1.5
export PIN_LAYERS        = M4 M6
export PIN_CHANNEL_WIDTH = 6

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.60
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# Scan
export SCAN_CHAINS       = 4
export SCAN_CHAIN_OFFSET = 0
export SCAN_GROUPS       = stripes
