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

.PHONY: tile-synth tile-floorplan tile-gate tile-place tile-place-report tile-clean ci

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

tile-clean:
	rm -rf $(TILE_WORK)

include scripts/checks.mk
include flow/shingle_gemm/shingle_gemm.mk

# every landing, as .ci/run calls it
ci:
	bash scripts/ci.sh
