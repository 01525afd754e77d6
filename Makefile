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
	NUM_CORES=12 \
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
		SIGNAL_SPLIT_SLEW=54 SIGNAL_SPLIT_BUFFER=BUFx4f_ASAP7_75t_SL
	$(TILE_ORFS) FLOW_VARIANT=split do-6_report do-gds

# views for the top, one corner a session, from the routed tile and its extracted parasitics
# It reads the routed database as it stands, so that a newer SDC or RTL does not start the whole flow again.
# TILE_VARIANT=split takes them from the ECO database. VIEW_SPEF_DIR names another folder of sign-off's
# parasitics than that of the tile's whole sign-off run, such as that of a run of its parasitics check.
TILE_VIEWS = $(TILE_WORK)/views
TILE_VARIANT ?= base

tile-views:
	test -f $(TILE_WORK)/results/asap7/gemm_tile/$(TILE_VARIANT)/6_final.odb
	mkdir -p $(TILE_VIEWS)
	sed '/set_driving_cell/d' constraints/gemm_tile.func.sdc > $(TILE_VIEWS)/gemm_tile.views.sdc
	for corner in slow fast typical; do \
		$(TILE_ORFS) FLOW_VARIANT=$(TILE_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/gemm_tile/views.tcl \
			RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner VIEW_DIR=$(TILE_VIEWS) \
			$(if $(VIEW_SPEF_DIR),VIEW_SPEF_DIR=$(VIEW_SPEF_DIR)) || exit 1; \
	done

tile-signoff:
	signoff run signoff/gemm_tile.toml -j 4

tile-clean:
	rm -rf $(TILE_WORK)

include scripts/checks.mk
include flow/shingle_gemm/shingle_gemm.mk

# hand-off to chip integration, from the databases that make signoff leaves
# The top's database and tile views follow [vars] of its sign-off configuration, so that an ECO
# variant named there is the one handed off.
HANDOFF = $(CURDIR)/build/handoff
HANDOFF_KIT = $(FLOW_HOME)/platforms/asap7/lib/NLDM
handoff_toml_var = $(shell python3 -c "import sys, tomllib; print(tomllib.load(open(sys.argv[1], 'rb'))['vars'][sys.argv[2]])" signoff/shingle_gemm.toml $(1))
HANDOFF_TOP_RESULTS = $(CURDIR)/$(call handoff_toml_var,results)
HANDOFF_TILE_VIEWS = $(CURDIR)/$(call handoff_toml_var,tile_views)

.PHONY: handoff handoff-gemm_tile handoff-shingle_gemm handoff-check handoff-check-fault

handoff-gemm_tile: HANDOFF_ORFS = $(TILE_ORFS) FLOW_VARIANT=split
handoff-gemm_tile: HANDOFF_RESULTS = $(TILE_SPLIT_RESULTS)
handoff-gemm_tile: HANDOFF_MACROS = $(HANDOFF_KIT)/fakeram_256x64.lib $(HANDOFF_KIT)/fakeregfile_128x64.lib
handoff-shingle_gemm: SHINGLE_GEMM_THREADS = 4
handoff-shingle_gemm: HANDOFF_ORFS = $(SHINGLE_GEMM_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/shingle_gemm/config.mk \
	WORK_HOME=$(SHINGLE_GEMM_BUILD) TILE_VIEW_DIR=$(HANDOFF_TILE_VIEWS) FLOW_VARIANT=$(notdir $(HANDOFF_TOP_RESULTS))
handoff-shingle_gemm: HANDOFF_RESULTS = $(HANDOFF_TOP_RESULTS)
handoff-shingle_gemm: HANDOFF_MACROS = $(HANDOFF_TILE_VIEWS)/gemm_tile_CORNER.lib $(HANDOFF_KIT)/fakeregfile_128x64.lib

# Liberty, LEF and the copies of one level, one corner a session
# Views, netlist and SPEF come from sign-off's export of the database, since sign-off renames the nets
# whose names hold an escaped slash and its SPEF matches only those names. The export must be newer
# than the database.
handoff-gemm_tile handoff-shingle_gemm: handoff-%:
	test build/signoff/$*/layout/final.odb -nt $(HANDOFF_RESULTS)/6_final.odb
	rm -rf $(HANDOFF)/$* $(HANDOFF)/scratch/$* && mkdir -p $(HANDOFF)/$* $(HANDOFF)/scratch/$*
	sed '/set_driving_cell/d' constraints/$*.func.sdc > $(HANDOFF)/scratch/$*/views.sdc
	for corner in slow typical fast; do \
	  spef=$$(case $$corner in slow) echo SS;; typical) echo TT;; fast) echo FF;; esac); \
	  $(HANDOFF_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_$$corner \
	    HANDOFF_CORNER=$$corner HANDOFF_DESIGN=$* HANDOFF_ODB=$(CURDIR)/build/signoff/$*/layout/final.odb \
	    HANDOFF_MACRO_LIBS="$(subst CORNER,$$corner,$(HANDOFF_MACROS))" \
	    HANDOFF_SPEF=$(CURDIR)/build/signoff/$*/parasitics/$$spef.spef HANDOFF_SDC=$(HANDOFF)/scratch/$*/views.sdc \
	    HANDOFF_DIR=$(HANDOFF)/$* HANDOFF_SCRATCH=$(HANDOFF)/scratch/$* || exit 1; \
	  cp build/signoff/$*/parasitics/$$spef.spef $(HANDOFF)/$*/$*_$$spef.spef || exit 1; \
	done
	cp $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF)/$*/$*.odb
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/$*/$*.gds
	cp build/signoff/$*/layout/final.v $(HANDOFF)/$*/$*.v
	cp constraints/$*.func.sdc constraints/$*.shift.sdc $(HANDOFF)/$*/
	rm -rf $(HANDOFF)/scratch/$*

# The top's GDS is the flow's merged stream, which already holds the tiles.
handoff:
	rm -rf $(HANDOFF)
	$(MAKE) --no-print-directory handoff-gemm_tile
	$(MAKE) --no-print-directory handoff-shingle_gemm
	cp constraints/grade.tcl $(HANDOFF)/
	cp build/own_checks/clock_layers_gemm_tile.rpt build/own_checks/clock_layers_shingle_gemm.rpt $(HANDOFF)/
	rm -rf $(HANDOFF)/scratch
	$(MAKE) --no-print-directory handoff-check

handoff-check:
	python3 scripts/handoff_check.py $(HANDOFF)

# a complete sample of the hand-off passes, and the same sample without the tile's FF Liberty must fail
HANDOFF_FAULT = build/own_checks/handoff_fault

handoff-check-fault:
	rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_FAULT)
	python3 scripts/handoff_check.py --write-sample $(HANDOFF_FAULT)/complete
	python3 scripts/handoff_check.py $(HANDOFF_FAULT)/complete > $(HANDOFF_FAULT)/complete.log 2>&1
	cp -r $(HANDOFF_FAULT)/complete $(HANDOFF_FAULT)/missing
	rm $(HANDOFF_FAULT)/missing/gemm_tile/gemm_tile_FF.lib
	if python3 scripts/handoff_check.py $(HANDOFF_FAULT)/missing > $(HANDOFF_FAULT)/missing.log 2>&1; \
	then echo "handoff-check-fault: FAILED, handoff-check passed a hand-off without the tile's FF Liberty"; exit 1; fi
	grep -q '^FAILED  gemm_tile/gemm_tile_FF.lib' $(HANDOFF_FAULT)/missing.log
	grep '^FAILED' $(HANDOFF_FAULT)/missing.log
	echo "handoff-check-fault: passed, the missing view was caught"

# every level to GDS and sign-off, with the own checks; hours, outside CI
.PHONY: signoff
signoff:
	bash scripts/signoff_all.sh

# every landing, as .ci/run calls it
ci:
	bash scripts/ci.sh
