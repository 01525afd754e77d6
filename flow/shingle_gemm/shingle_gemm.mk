SHINGLE_GEMM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SHINGLE_GEMM_BUILD := $(SHINGLE_GEMM_ROOT)/build/flow/shingle_gemm
FLOW_HOME ?= /opt/orfs/flow

# tile views
#   preliminary  written here from an own run of the tile flow up to its pins
#   placed       written here from the tile flow's placed database
#   cts          written here from the tile flow's database after its clock tree
#   tile         the tile flow's own views
SHINGLE_GEMM_TILE_VIEW ?= preliminary
SHINGLE_GEMM_TILE_RUN := $(SHINGLE_GEMM_BUILD)/tile_abstract
ifeq ($(SHINGLE_GEMM_TILE_VIEW),preliminary)
SHINGLE_GEMM_VIEWS := $(SHINGLE_GEMM_BUILD)/tile_views/preliminary
SHINGLE_GEMM_TILE_ODB ?= $(SHINGLE_GEMM_TILE_RUN)/results/asap7/gemm_tile/base/3_2_place_iop.odb
else ifeq ($(SHINGLE_GEMM_TILE_VIEW),placed)
SHINGLE_GEMM_VIEWS := $(SHINGLE_GEMM_BUILD)/tile_views/placed
SHINGLE_GEMM_TILE_ODB ?= $(SHINGLE_GEMM_ROOT)/build/flow/gemm_tile/results/asap7/gemm_tile/base/3_place.odb
else ifeq ($(SHINGLE_GEMM_TILE_VIEW),cts)
SHINGLE_GEMM_VIEWS := $(SHINGLE_GEMM_BUILD)/tile_views/cts
SHINGLE_GEMM_TILE_ODB ?= $(SHINGLE_GEMM_ROOT)/build/flow/gemm_tile/results/asap7/gemm_tile/base/4_cts.odb
else ifeq ($(SHINGLE_GEMM_TILE_VIEW),tile)
SHINGLE_GEMM_VIEWS := $(SHINGLE_GEMM_ROOT)/build/flow/gemm_tile/views
SHINGLE_GEMM_TILE_GDS := $(SHINGLE_GEMM_ROOT)/build/flow/gemm_tile/results/asap7/gemm_tile/$(or $(TILE_VARIANT),base)/6_final.gds
else
$(error SHINGLE_GEMM_TILE_VIEW must be preliminary, placed, cts or tile)
endif

# DFFHQx4 has no scan twin, and the platform sets DONT_USE_CELLS itself, so the list goes on the command line.
SHINGLE_GEMM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The top runs at a fixed thread count, so that a run repeats exactly; detailed route at 4 threads
# took over 2.5 hours.
SHINGLE_GEMM_THREADS ?= 12
SHINGLE_GEMM_ORFS = cd $(SHINGLE_GEMM_ROOT) && env -u MAKEFLAGS -u MFLAGS \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(SHINGLE_GEMM_THREADS) TMPDIR=/tmp \
	DONT_USE_CELLS='$(SHINGLE_GEMM_DONT_USE)'

# Views other than the tile's own have no tile GDS, so the merged GDS of such a run leaves the tiles empty.
SHINGLE_GEMM_TOP = $(SHINGLE_GEMM_ORFS) \
	DESIGN_CONFIG=$(SHINGLE_GEMM_ROOT)/flow/shingle_gemm/config.mk \
	WORK_HOME=$(SHINGLE_GEMM_BUILD) \
	TILE_VIEW_DIR=$(SHINGLE_GEMM_VIEWS) \
	$(if $(SHINGLE_GEMM_TILE_GDS),TILE_GDS=$(SHINGLE_GEMM_TILE_GDS),GDS_ALLOW_EMPTY='fake.*|gemm_tile')

SHINGLE_GEMM_TILE = $(SHINGLE_GEMM_ORFS) \
	DESIGN_CONFIG=$(SHINGLE_GEMM_ROOT)/flow/gemm_tile/config.mk

SHINGLE_GEMM_RESULTS := $(SHINGLE_GEMM_BUILD)/results/asap7/shingle_gemm/base

.PHONY: shingle_gemm-views shingle_gemm-synth shingle_gemm-floorplan \
	shingle_gemm-place shingle_gemm-grt shingle_gemm-report shingle_gemm-image shingle_gemm-clean \
	shingle_gemm-cts shingle_gemm-route shingle_gemm-final shingle_gemm-signoff \
	shingle_gemm-route-image shingle_gemm-clock-report shingle_gemm-eco shingle_gemm-eco-hold shingle_gemm-step \
	shingle_gemm-images

# own run of the tile flow up to its pins
# It is not remade when the tile RTL changes, since the views only stand in until the tile flow has
# its own. Remove the folder to remake it.
$(SHINGLE_GEMM_TILE_RUN)/results/asap7/gemm_tile/base/3_2_place_iop.odb:
	$(SHINGLE_GEMM_TILE) WORK_HOME=$(SHINGLE_GEMM_TILE_RUN) 3_2_place_iop

ifneq ($(SHINGLE_GEMM_TILE_VIEW),tile)
$(SHINGLE_GEMM_VIEWS)/gemm_tile.lef: $(SHINGLE_GEMM_TILE_ODB) $(SHINGLE_GEMM_ROOT)/flow/shingle_gemm/tile_views.tcl
	mkdir -p $(SHINGLE_GEMM_VIEWS)
	sed '/set_driving_cell/d' $(SHINGLE_GEMM_ROOT)/constraints/gemm_tile.func.sdc > $(SHINGLE_GEMM_VIEWS)/gemm_tile.views.sdc
	for corner in slow fast; do \
		$(SHINGLE_GEMM_TILE) WORK_HOME=$(SHINGLE_GEMM_VIEWS)/work run \
			RUN_SCRIPT=$(SHINGLE_GEMM_ROOT)/flow/shingle_gemm/tile_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			VIEW_CORNER=$$corner VIEW_ODB=$(SHINGLE_GEMM_TILE_ODB) VIEW_DIR=$(SHINGLE_GEMM_VIEWS) || exit 1; \
	done
endif

shingle_gemm-views: $(SHINGLE_GEMM_VIEWS)/gemm_tile.lef

shingle_gemm-synth: shingle_gemm-views
	$(SHINGLE_GEMM_TOP) synth

shingle_gemm-floorplan: shingle_gemm-synth
	$(SHINGLE_GEMM_TOP) floorplan

shingle_gemm-place: shingle_gemm-floorplan
	$(SHINGLE_GEMM_TOP) place

# global route straight after placement, for a congestion estimate before the clock tree
shingle_gemm-grt: shingle_gemm-place
	$(SHINGLE_GEMM_TOP) run RUN_SCRIPT=$(SHINGLE_GEMM_ROOT)/flow/shingle_gemm/corridor_route.tcl \
		RUN_LOG_NAME_STEM=corridor_route

# scan chains are stitched at the start of the tree step
shingle_gemm-cts: shingle_gemm-place
	$(SHINGLE_GEMM_TOP) cts

shingle_gemm-route: shingle_gemm-cts
	$(SHINGLE_GEMM_TOP) route

shingle_gemm-final: shingle_gemm-route
	$(SHINGLE_GEMM_TOP) finish

# slew and timing ECO on the final database and its parasitics, as variant eco beside base
# It starts from the final database as it stands, for the reason given at the route picture below.
# The repair reads sign-off's own extraction of the routed database, which a run of its parasitics
# check alone writes beside the sign-off folder (as the tile's views do); the flow's extraction is
# then only the ECO's own after-route estimate.
SHINGLE_GEMM_ECO_RC := $(SHINGLE_GEMM_ROOT)/build/signoff/shingle_gemm_rc

shingle_gemm-eco:
	test -f $(SHINGLE_GEMM_RESULTS)/6_final.odb
	cd $(SHINGLE_GEMM_ROOT) && signoff run signoff/shingle_gemm.toml -j 4 \
		-D results=build/flow/shingle_gemm/results/asap7/shingle_gemm/base \
		--only parasitics --out $(SHINGLE_GEMM_ECO_RC)
	$(SHINGLE_GEMM_TOP) FLOW_VARIANT=eco ECO_SOURCE=../base run \
		RUN_SCRIPT=$(SHINGLE_GEMM_ROOT)/flow/shingle_gemm/eco_timing.tcl RUN_LOG_NAME_STEM=eco_timing \
		SIGNAL_SPLIT_BUFFER=BUFx4f_ASAP7_75t_SL ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R \
		ECO_SIGNOFF_PARASITICS=$(SHINGLE_GEMM_ECO_RC)/parasitics
	$(SHINGLE_GEMM_TOP) FLOW_VARIANT=eco do-6_report do-gds

# hold pass on the routed ECO database, as variant eco_hold beside eco
# The ECO's route makes a few short paths faster after its repair, so this pass reads sign-off's
# extraction of the routed ECO database and buffers the endpoints left within its margin.
SHINGLE_GEMM_ECO_RESULTS := $(SHINGLE_GEMM_BUILD)/results/asap7/shingle_gemm/eco
SHINGLE_GEMM_HOLD_RC := $(SHINGLE_GEMM_ROOT)/build/signoff/shingle_gemm_eco_rc

shingle_gemm-eco-hold:
	test -f $(SHINGLE_GEMM_ECO_RESULTS)/6_final.odb
	cd $(SHINGLE_GEMM_ROOT) && signoff run signoff/shingle_gemm.toml -j 4 \
		-D results=build/flow/shingle_gemm/results/asap7/shingle_gemm/eco \
		--only parasitics --out $(SHINGLE_GEMM_HOLD_RC)
	mkdir -p $(foreach folder,results logs reports objects,$(SHINGLE_GEMM_BUILD)/$(folder)/asap7/shingle_gemm/eco_hold)
	$(SHINGLE_GEMM_TOP) FLOW_VARIANT=eco_hold ECO_SOURCE=../eco run \
		RUN_SCRIPT=$(SHINGLE_GEMM_ROOT)/flow/shingle_gemm/eco_hold.tcl RUN_LOG_NAME_STEM=eco_hold \
		ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R ECO_SIGNOFF_PARASITICS=$(SHINGLE_GEMM_HOLD_RC)/parasitics
	$(SHINGLE_GEMM_TOP) FLOW_VARIANT=eco_hold do-6_report do-gds

# one flow target on the databases as they stand, without the chain of stages above
# The views can change under a run that is under way (placed, then cts, then the tile's own), and
# since synthesis reads the tile's Liberty view, the chain above would start it again.
# Example: make shingle_gemm-step SHINGLE_GEMM_STEP=do-cts SHINGLE_GEMM_TILE_VIEW=cts
shingle_gemm-step:
	test -n "$(SHINGLE_GEMM_STEP)"
	$(SHINGLE_GEMM_TOP) $(SHINGLE_GEMM_STEP)

# The tile's own sign-off must have run, since the top's levels check reads its report.
shingle_gemm-signoff: shingle_gemm-final
	cd $(SHINGLE_GEMM_ROOT) && signoff run signoff/shingle_gemm.toml -j 4

# clock arrivals by tile branch and the skew across the tile edge, on the tree or a later stage
SHINGLE_GEMM_CLOCK_STAGE ?= 4_cts
shingle_gemm-clock-report:
	$(SHINGLE_GEMM_TOP) run RUN_SCRIPT=$(SHINGLE_GEMM_ROOT)/flow/shingle_gemm/clock_report.tcl \
		RUN_LOG_NAME_STEM=clock_report_$(SHINGLE_GEMM_CLOCK_STAGE) CLOCK_REPORT_STAGE=$(SHINGLE_GEMM_CLOCK_STAGE)

# It reads the final database as it stands: a chain to the final stage would start the flow again
# whenever a source is newer than a result.
shingle_gemm-route-image:
	test -f $(SHINGLE_GEMM_RESULTS)/6_final.odb
	mkdir -p $(SHINGLE_GEMM_ROOT)/runs/img
	cd $(SHINGLE_GEMM_ROOT) && QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(SHINGLE_GEMM_RESULTS)/6_final.odb \
		IMAGE_FILE=$(SHINGLE_GEMM_ROOT)/runs/img/shingle_gemm_route.png \
		openroad -no_init -no_splash -gui -exit $(SHINGLE_GEMM_ROOT)/flow/shingle_gemm/route_image.tcl

shingle_gemm-report: shingle_gemm-place
	$(SHINGLE_GEMM_TOP) run RUN_SCRIPT=$(SHINGLE_GEMM_ROOT)/flow/shingle_gemm/place_report.tcl \
		RUN_LOG_NAME_STEM=place_report

shingle_gemm-image: shingle_gemm-place
	mkdir -p $(SHINGLE_GEMM_ROOT)/runs/img
	cd $(SHINGLE_GEMM_ROOT) && QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(SHINGLE_GEMM_RESULTS)/3_place.odb \
		IMAGE_FILE=$(SHINGLE_GEMM_ROOT)/runs/img/shingle_gemm_place.png \
		openroad -no_init -no_splash -gui -exit $(SHINGLE_GEMM_ROOT)/flow/shingle_gemm/place_image.tcl

shingle_gemm-clean:
	rm -rf $(SHINGLE_GEMM_BUILD)/results $(SHINGLE_GEMM_BUILD)/logs $(SHINGLE_GEMM_BUILD)/reports \
		$(SHINGLE_GEMM_BUILD)/objects

# the whole routed strip and its clock wiring, from the database that sign-off reads
SHINGLE_GEMM_IMAGE_ODB ?= $(SHINGLE_GEMM_RESULTS)/6_final.odb
shingle_gemm-images:
	test -f $(SHINGLE_GEMM_IMAGE_ODB)
	mkdir -p $(SHINGLE_GEMM_ROOT)/runs/img
	cd $(SHINGLE_GEMM_ROOT) && QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(SHINGLE_GEMM_IMAGE_ODB) \
		STRIP_IMAGE=$(SHINGLE_GEMM_ROOT)/runs/img/shingle_gemm_strip.png \
		CLOCK_IMAGE=$(SHINGLE_GEMM_ROOT)/runs/img/shingle_gemm_clock.png \
		openroad -no_init -no_splash -gui -exit $(SHINGLE_GEMM_ROOT)/flow/shingle_gemm/strip_images.tcl
