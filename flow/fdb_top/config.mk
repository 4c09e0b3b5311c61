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

# Slice layout for the assembled GDS
# The kit ships no SRAM layout, so the SRAM cells inside the slice stay
# empty.
export ADDITIONAL_GDS  = $(CURDIR)/build/fdb_slice/final/fdb_slice.gds
export GDS_ALLOW_EMPTY = fakeram_256x64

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

# Clock tree
# The trunk is built by script down the spine and the tool builds only the
# trees below its taps. The top's registers are matched to the slice's own
# latency, which scripts/slice_latency.tcl writes into the slice views from
# the final slice. CLOCK_DELAY_STEP is a first guess of one delay buffer,
# which the script then measures.
export CLOCK_TRUNK_CELL       = BUFx24_ASAP7_75t_L
export CLOCK_BRANCH_CELL      = BUFx12f_ASAP7_75t_L
export CLOCK_TAP_CELL         = BUFx4_ASAP7_75t_L
export CLOCK_TREE_CELLS       = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CLOCK_REPEATER_SPACING = 200
export CLOCK_DELAY_STEP       = 25
export CLOCK_TRIM_CELLS       = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L \
                                BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L

# Routing
# Clock nets route on M6 and M7, so that the trunk takes M7 down the spine.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M6

# Placement
# Placement is driven by wirelength alone. The slice views carry the slice's
# clock latency in every arc, which the ideal clock of placement does not
# match, and timing-driven placement then stretched the wires by half.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# Scan
export SCAN_CHAINS       = 4
export SCAN_CHAIN_OFFSET = 32
export SCAN_GROUPS       = quadrants
