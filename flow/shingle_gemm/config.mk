export PLATFORM = asap7
export DESIGN_NAME = shingle_gemm
export DESIGN_NICKNAME = shingle_gemm

SHINGLE_ROOT := $(realpath $(dir $(DESIGN_CONFIG))/../..)
SHINGLE_FLOW := $(SHINGLE_ROOT)/flow/shingle_gemm

# tile views, chosen in shingle_gemm.mk
TILE_VIEW_DIR ?= $(SHINGLE_ROOT)/build/flow/shingle_gemm/tile_views/preliminary
TILE_LEF = $(TILE_VIEW_DIR)/gemm_tile.lef
export TILE_SLOW_LIB = $(TILE_VIEW_DIR)/gemm_tile_slow.lib
TILE_FAST_LIB = $(TILE_VIEW_DIR)/gemm_tile_fast.lib

FIFO_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
FIFO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# synthesis
# The tile comes in as a black box from its Liberty view, so gemm_tile.sv stays out. The rest of the
# tile's RTL is still read, and with it the model of its activation SRAM, a macro the top does not load.
export VERILOG_FILES = $(SHINGLE_ROOT)/rtl/gemm_pkg.sv \
                       $(filter-out %/gemm_pkg.sv %/gemm_tile.sv,$(sort $(wildcard $(SHINGLE_ROOT)/rtl/*.sv))) \
                       $(SHINGLE_ROOT)/rtl/models/fakeram_256x64.sv
export SDC_FILE = $(SHINGLE_ROOT)/constraints/shingle_gemm.func.sdc
export FLOW_SDC = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1250

# macros
export ADDITIONAL_LEFS = $(TILE_LEF) $(FIFO_LEF)
export ADDITIONAL_LIBS = $(TILE_SLOW_LIB) $(FIFO_LIB)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_SLOW_LIB) $(FIFO_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_FAST_LIB) $(FIFO_LIB)
export GRADE_CORNER = slow

# floorplan
TILE_SIZE := $(shell awk '/^ *SIZE/ {print $$2, $$4; exit}' $(TILE_LEF) 2>/dev/null)
export TOP_REGION_WIDTH = 45
export TILE_GAP = 4
export CORRIDOR_HEIGHT = 12
# The corridors are sized one row under the limit, since the tiles then snap to the track grid.
DIE_SIZE := $(shell echo $(TILE_SIZE) | awk '{ \
    row = 0.27; \
    south = (int($(CORRIDOR_HEIGHT) / row) - 1) * row; \
    height = int((2 * south + $$2) / row + 0.999) * row; \
    width = $(TOP_REGION_WIDTH) + 8 * ($$1 + $(TILE_GAP)) + $(TILE_GAP); \
    printf "%.3f %.3f", int(width / 0.054 + 0.999) * 0.054, height }')
export DIE_AREA = 0 0 $(DIE_SIZE)
export CORE_AREA = $(shell echo $(DIE_SIZE) | awk '{ printf "0.54 0.54 %.3f %.3f", $$1 - 0.54, $$2 - 0.54 }')
export POST_FLOORPLAN_TCL = $(SHINGLE_ROOT)/flow/common/scan_replace.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACEMENT_TCL = $(SHINGLE_FLOW)/floorplan.tcl
export IO_CONSTRAINTS = $(SHINGLE_FLOW)/pins.tcl
export PDN_TCL = $(SHINGLE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(SHINGLE_FLOW)/post_pdn.tcl
export CORRIDOR_MODULES = gemm_corridor_stage gemm_chain_stage
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# At the platform's 0.60 the placer packed the first broadcast stage's flops and inverters at the fence
# end facing the stage before, and the router left 166 of its 179 markers in two such spots of 3 by
# 5 um with 55 to 60% of their area in cells (sixth pass). The fences and the top region are 19 to 34%
# full at global placement, so a target of 0.45 holds everywhere and bounds such clusters.
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
# Buffers that timing-driven placement keeps belong to no fence, and with every cell fenced they
# were placed in the corridors. Its repair is therefore virtual, and repair after placement adds
# the buffers where they belong.
export GPL_KEEP_OVERFLOW = 0
export PRE_GLOBAL_PLACE_TCL = $(SHINGLE_FLOW)/region_claim.tcl
export PRE_DETAIL_PLACE_TCL = $(SHINGLE_FLOW)/region_claim.tcl
# The routability mode reads the tiles, which block M1 to M6, as 72% of the strip overflowed and
# does not converge, so global placement is driven by timing alone.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_RESIZE_TCL = $(SHINGLE_FLOW)/pre_resize.tcl
# Repair reads placement parasitics, and 1,626 data nets of the routed sixth pass were over the 60 ps
# limit on sign-off's parasitics, most by under a fifth. Repair aims a fifth under the limit.
export SLEW_MARGIN = 20

# clock tree
# The SDC is read again once the tree is built, so the port budgets count from the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
# The tree step's repair reads placement parasitics, and the routed top missed hold by 14.5 ps at FF
# on sign-off's parasitics with this margin (sixth pass); the ECO stage repairs that on the routed
# database. A margin of 25 ps took 7,046 hold buffers (3,430 at 10 ps), 6,291 of them in the top
# region, whose detailed route then still had 3,624 violations after five iterations (seventh pass).
export HOLD_SLACK_MARGIN = 10
# Repair after the tree left +4.9 ps of setup with placement parasitics, and global route then read
# -100 ps on the 390 um reset hop into stage-4 copy 3. Repair after global route is off, so the
# tree step repairs with half that to spare. A margin of 100 ps left 348 endpoints short.
export SETUP_SLACK_MARGIN = 50
export PRE_CTS_TCL = $(SHINGLE_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(SHINGLE_FLOW)/post_cts.tcl
# The functional SDC holds scan_en low, which would leave the shift paths without hold repair.
export REPAIR_FREE_PORTS = scan_en
# the scan-enable repair of the resize step names the flow's don't-use list without SDF*
# (flow/common/scan_enable.tcl)
export SCAN_ENABLE_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# routing
# Repair after global route is skipped. It took 26 of the step's 53 minutes and stopped in the
# legaliser (DPL-0017) the first time, so the routed database keeps the tree step's repair.
export SKIP_INCREMENTAL_REPAIR = 1
export CLOCK_TOP_LAYER = $(MAX_ROUTING_LAYER)
# Detailed route runs to the flow's own end (64 iterations) or to no violations. The eighth pass,
# capped at 20, still fell from 48 to 29 in its last two iterations.
export PRE_GLOBAL_ROUTE_TCL = $(SHINGLE_FLOW)/pre_route.tcl
# The fifth pass's first global route ended with 11 units of overflow in the north corridor after
# 30 extra iterations, down from 36 at the fifth.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose
export POST_GLOBAL_ROUTE_TCL = $(SHINGLE_FLOW)/post_global_route.tcl

# final
TILE_GDS ?=
export ADDITIONAL_GDS = $(TILE_GDS)
export GDS_ALLOW_EMPTY ?= fake.*
export PRE_FINAL_REPORT_TCL = $(SHINGLE_FLOW)/final_rc.tcl
