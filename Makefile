FLOW_HOME ?= /opt/orfs/flow
export TMPDIR = /tmp

# tile flow
# The platform overwrites DONT_USE_CELLS from its own config, so the list goes on the command line.
# Yosys would map every flop to DFFHQx4, which has no scan twin, so it is barred and the flops come out as DFFHQN.
TILE_WORK = $(CURDIR)/build/flow/gemm_tile
TILE_RESULTS = $(TILE_WORK)/results/asap7/gemm_tile/base
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/gemm_tile/config.mk \
	WORK_HOME=$(TILE_WORK) \
	NUM_CORES=4 \
	DONT_USE_CELLS="$(TILE_DONT_USE)"

.PHONY: tile-synth tile-floorplan tile-gate tile-place tile-place-report tile-cts tile-route tile-final \
	tile-eco-split tile-views tile-signoff tile-clean ci

tile-synth:
	$(TILE_ORFS) synth

tile-floorplan:
	$(TILE_ORFS) floorplan

# global placement ends with the constraint, macro and supply check
tile-gate:
	$(TILE_ORFS) $(TILE_RESULTS)/3_3_place_gp.odb

tile-place:
	$(TILE_ORFS) place

tile-place-report: tile-place
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/gemm_tile/place_report.tcl RUN_LOG_NAME_STEM=3_place_report

tile-cts:
	$(TILE_ORFS) cts

tile-route:
	$(TILE_ORFS) route

tile-final:
	$(TILE_ORFS) finish

# a buffer for the far half of the loads of each signal net over the slew limit, on the routed tile,
# as the variant split
TILE_SPLIT_RESULTS = $(TILE_WORK)/results/asap7/gemm_tile/split

tile-eco-split:
	test -f $(TILE_RESULTS)/6_final.odb
	rm -rf $(TILE_SPLIT_RESULTS) && mkdir -p $(TILE_SPLIT_RESULTS)
	cp $(TILE_RESULTS)/6_final.odb $(TILE_SPLIT_RESULTS)/5_eco_start.odb
	cp $(TILE_RESULTS)/6_final.sdc $(TILE_SPLIT_RESULTS)/5_eco_start.sdc
	cp $(TILE_RESULTS)/6_final.spef $(TILE_SPLIT_RESULTS)/5_eco_start.spef
	$(TILE_ORFS) FLOW_VARIANT=split run RUN_SCRIPT=$(CURDIR)/flow/gemm_tile/eco_split.tcl RUN_LOG_NAME_STEM=5_eco_split \
		SIGNAL_SPLIT_SLEW=60 SIGNAL_SPLIT_BUFFER=BUFx4f_ASAP7_75t_SL
	$(TILE_ORFS) FLOW_VARIANT=split do-6_report do-gds

# views for the top, one corner a session, from the routed tile and its extracted parasitics
# It reads the routed database as it stands, so that a newer SDC or RTL does not start the whole flow again.
# TILE_VARIANT=split takes them from the ECO database.
TILE_VIEWS = $(TILE_WORK)/views
TILE_VARIANT ?= base

tile-views:
	test -f $(TILE_WORK)/results/asap7/gemm_tile/$(TILE_VARIANT)/6_final.odb
	mkdir -p $(TILE_VIEWS)
	sed '/set_driving_cell/d' constraints/gemm_tile.func.sdc > $(TILE_VIEWS)/gemm_tile.views.sdc
	for corner in slow fast typical; do \
		$(TILE_ORFS) FLOW_VARIANT=$(TILE_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/gemm_tile/views.tcl \
			RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner VIEW_DIR=$(TILE_VIEWS) || exit 1; \
	done

tile-signoff:
	signoff run signoff/gemm_tile.toml -j 4

tile-clean:
	rm -rf $(TILE_WORK)

include scripts/checks.mk
include flow/shingle_gemm/shingle_gemm.mk

# every level to GDS and sign-off, with the own checks; hours, outside CI
.PHONY: signoff
signoff:
	bash scripts/signoff_all.sh

# every landing, as .ci/run calls it
ci:
	bash scripts/ci.sh
