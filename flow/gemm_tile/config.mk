export DESIGN_NAME = gemm_tile
export PLATFORM = asap7

TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TILE_FLOW)/../..)
COMMON_FLOW := $(PROJECT_ROOT)/flow/common

# sources and constraints
export SYNTH_HDL_FRONTEND = slang
# the tile's own files only, so that a change in the top's RTL leaves the hardened tile alone
TILE_MODULES = gemm_pkg gemm_tile gemm_tile_ingress gemm_act_buffer gemm_lane gemm_fp8_decode \
               gemm_carry_save gemm_leading_zeros gemm_fp32_add gemm_acc_bank gemm_tile_control \
               gemm_drain_port gemm_sram_sp256x64 gemm_sram_tp128x64 gemm_clock_gate
export VERILOG_FILES = $(foreach module,$(TILE_MODULES),$(PROJECT_ROOT)/rtl/$(module).sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/gemm_tile.func.sdc
export FLOW_SDC = $(SDC_FILE)

# OpenSTA derates are not per corner, so a session that holds both corners takes the slow set.
export GRADE_CORNER = slow

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# The first Vt named gives the flops, tie cells and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1250
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# floorplan
# With three lanes the scan netlist holds 6519 um2 of cells and macros, and placement repair brings
# it to 6936 um2. The 106.3 x 127.4 um core (the plan's aspect) puts that at 51%, which leaves two
# points for the clock tree and hold buffers under the 53% target. It is on the M5 pitch across and
# whole rows up.
export DIE_AREA = 0 0 107.352 128.52
export CORE_AREA = 0.54 0.54 106.812 127.98
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(TILE_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(COMMON_FLOW)/via_enclosure.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(TILE_FLOW)/pins.tcl
# the pins of the third pass, which the top's floorplan is built on (pins.tcl)
export TILE_PIN_MAP = $(TILE_FLOW)/pin_map.tcl
# Cells spread over the free core at its lower-bound density, plus a tenth of the headroom for timing.
export PLACE_DENSITY_LB_ADDON = 0.10
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/place_check.tcl
export PRE_RESIZE_TCL = $(COMMON_FLOW)/scan_enable.tcl
export SCAN_ENABLE_DONT_USE = 1
# eight chains by location, each closed by a lock-up latch, legalised before the tree is built
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW)/scan_stitch.tcl

# clock tree and repair
# Hold inside the tile reads 4 to 6 ps worse in flat timing than alone. A margin of 10 ps left 7 ps at
# FF in sign-off, so 15 ps keeps that allowance with room for the routed parasitics.
export HOLD_SLACK_MARGIN = 15
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TILE_FLOW)/pre_cts.tcl
# SLVT tree buffers take about a sixth off every tree stage at SS. The tree holds about 330 of the
# tile's 39,000 cells.
export CTS_BUF_LIST = BUFx24_ASAP7_75t_SL
# Synthesis leaves the gates at ICGx1, which took 37 ps at SS into a BUFx24 root. An ICGx4 in SLVT
# took 22 ps.
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_SL
export POST_CTS_TCL = $(TILE_FLOW)/post_cts.tcl
# tree buffers driving more than this many inputs, buffers and dummy loads, get a copy beside them
# (clock_fanout.tcl), and a clock gate that then drives more than one buffer takes the strong gate
export CLOCK_TREE_MAX_FANOUT = 5
export CLOCK_GATE_STRONG_CELL = ICGx8DC_ASAP7_75t_SL
# each memory clock pin gets a leaf buffer of its own, halfway between its twin leaf buffer and the
# pin (macro_clock_attach.tcl)
export MACRO_CLOCK_PIN_BUFFERS = 1
# The functional SDC holds scan_en low, which would leave the shift paths without hold repair.
export REPAIR_FREE_PORTS = scan_en
export REPAIR_TIMED_INPUTS = scan_in*

# The global-route estimates read slews below sign-off's extracted ones, so repair aims 10% under the limit.
export SLEW_MARGIN = 10

# routing
export MAX_ROUTING_LAYER = M6
export CLOCK_TOP_LAYER = $(MAX_ROUTING_LAYER)
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/clock_layers.tcl
