# project checks that the sign-off command does not make

TOP_RTL = rtl/gemm_pkg.sv $(filter-out rtl/gemm_pkg.sv,$(shell python3 -c "import json; print(' '.join(json.load(open('designs/shingle_gemm.json'))['files']))"))
SRAM_MODELS = rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_128x64.sv
XCHECK = tests/reset_xcheck/icg_model.v tests/reset_xcheck/tb_reset_xcheck.sv

.PHONY: model-test docs-check reset-xcheck reset-xcheck-fault check-floorplan check-floorplan-fault check-floorplan-top \
	check-floorplan-top-fault cases

model-test:
	python3 -m unittest model.test_model

cases:
	python3 -m model.gen_cases

docs-check:
	python3 scripts/check_docs.py doc/*.rst runs/*.rst README.rst

# four-state reset check in Icarus: no control output unknown after reset
reset-xcheck:
	mkdir -p build/reset_xcheck
	iverilog -g2012 -o build/reset_xcheck/sim -s tb_reset_xcheck $(TOP_RTL) $(SRAM_MODELS) $(XCHECK) 2>&1 | grep -v 'cannot be synthesized' || true
	vvp -n build/reset_xcheck/sim | tee build/reset_xcheck/sim.log
	grep -q '^reset_xcheck: PASS' build/reset_xcheck/sim.log

# the same check on a copy whose res_valid has lost its reset must fail
reset-xcheck-fault:
	rm -rf build/reset_xcheck/fault && mkdir -p build/reset_xcheck/fault
	cp -r rtl tests designs scripts build/reset_xcheck/fault/
	cd build/reset_xcheck/fault && patch -s -p1 < tests/faults/result_valid_reset_lost.patch
	if $(MAKE) --no-print-directory -C build/reset_xcheck/fault -f scripts/checks.mk reset-xcheck > build/reset_xcheck/fault.log 2>&1; \
	then echo "reset-xcheck passed on a broken reset"; exit 1; \
	else grep 'unknown core output' build/reset_xcheck/fault.log | head -1; echo "reset-xcheck-fault: the broken reset was caught"; fi

# floorplan, pin, keep-out, scan and layer rules on the placed tile
TILE_PLACED = build/flow/gemm_tile/results/asap7/gemm_tile/base/3_place.odb
check-floorplan:
	LEVEL=gemm_tile ODB=$(TILE_PLACED) CONFIG=flow/gemm_tile/config.mk \
	  openroad -exit -no_splash scripts/check_floorplan.tcl 2>&1 | grep -E '^(ok|FAILED|info|check_floorplan|Error)' | tee build/check_floorplan_tile.log
	grep -q 'gemm_tile, [0-9]* passed, 0 failed' build/check_floorplan_tile.log

# the rules must fail on a tile whose set-0 accumulator macro is turned to R0
check-floorplan-fault:
	openroad -exit -no_splash -python scripts/floorplan_fault.py $(TILE_PLACED) build/floorplan_fault.odb > build/floorplan_fault.log 2>&1
	if LEVEL=gemm_tile ODB=build/floorplan_fault.odb CONFIG=flow/gemm_tile/config.mk \
	  openroad -exit -no_splash scripts/check_floorplan.tcl > build/floorplan_fault_check.log 2>&1; \
	then echo "check_floorplan passed a turned macro"; exit 1; \
	else grep FAILED build/floorplan_fault_check.log | head -3; echo "check-floorplan-fault: the turned macro was caught"; fi

# the same rules on the placed top
TOP_PLACED = build/flow/shingle_gemm/results/asap7/shingle_gemm/base/3_place.odb
check-floorplan-top:
	LEVEL=shingle_gemm ODB=$(TOP_PLACED) CONFIG=flow/shingle_gemm/config.mk \
	  openroad -exit -no_splash scripts/check_floorplan.tcl 2>&1 | grep -E '^(ok|FAILED|info|check_floorplan|Error)' | tee build/check_floorplan_top.log
	grep -q 'shingle_gemm, [0-9]* passed, 0 failed' build/check_floorplan_top.log

# the top's rules must fail on a copy with a buffer against the pins of a weight fifo macro
check-floorplan-top-fault:
	openroad -exit -no_splash -python scripts/floorplan_fault_top.py $(TOP_PLACED) build/floorplan_fault_top.odb > build/floorplan_fault_top.log 2>&1
	if LEVEL=shingle_gemm ODB=build/floorplan_fault_top.odb CONFIG=flow/shingle_gemm/config.mk \
	  openroad -exit -no_splash scripts/check_floorplan.tcl > build/floorplan_fault_top_check.log 2>&1; \
	then echo "check_floorplan passed a cell in front of the fifo pins"; exit 1; \
	else grep FAILED build/floorplan_fault_top_check.log | head -3; \
	  grep -q 'FAILED  no row or cell within' build/floorplan_fault_top_check.log; \
	  echo "check-floorplan-top-fault: the cell in front of the pins was caught"; fi

# own checks of the hardened levels
# Each reads the level's final database or netlist and fails when that does not exist yet. A -fault
# target runs the same check on a broken copy or with a wrong setting, and fails unless the check fails.
LEVEL ?= gemm_tile
OWN_CHECKS = build/own_checks
level_results = build/flow/$(1)/results/asap7/$(1)/base
first_file = $(firstword $(foreach file,$(1),$(wildcard $(file))) $(lastword $(1)))
final_netlist = $(call first_file,build/signoff/$(1)/layout/final.v $(call level_results,$(1))/6_final.v)

.PHONY: scan-shift scan-shift-fault clock-layers clock-layers-fault flat-timing flat-timing-placed \
	slvt-share slvt-share-fault grade-present grade-present-fault clock-slew clock-slew-fault

# scan shift through every chain of a level
SCAN_NETLIST ?= $(call final_netlist,$(LEVEL))
SCAN_TILE_NETLIST ?= $(call final_netlist,gemm_tile)
# At the top each tile is its netlist, or with SCAN_TILE_MODEL=chains its eight chains alone, which
# Verilator builds far faster.
SCAN_TILE_MODEL ?= netlist
SCAN_SHIFT = python3 scripts/scan_shift.py --level $(LEVEL) --netlist $(SCAN_NETLIST) \
	--chains build/flow/$(LEVEL)/scan_chains.txt --tile-model $(SCAN_TILE_MODEL) \
	--tile-netlist $(SCAN_TILE_NETLIST) --tile-chains build/flow/gemm_tile/scan_chains.txt

scan-shift:
	mkdir -p $(OWN_CHECKS)/scan_shift
	$(SCAN_SHIFT) --work $(OWN_CHECKS)/scan_shift/$(LEVEL) 2>&1 | tee $(OWN_CHECKS)/scan_shift/$(LEVEL).log
	grep -q '^scan-shift: passed' $(OWN_CHECKS)/scan_shift/$(LEVEL).log

# the same level with one SI of chain 0 taken from the flop before its predecessor
scan-shift-fault:
	mkdir -p $(OWN_CHECKS)/scan_shift
	if $(SCAN_SHIFT) --fault --work $(OWN_CHECKS)/scan_shift/$(LEVEL)_fault > $(OWN_CHECKS)/scan_shift/$(LEVEL)_fault.log 2>&1; \
	then echo "scan-shift-fault: FAILED, scan-shift passed a broken chain"; exit 1; fi
	grep -E '^(info    fault|FAILED  chain)' $(OWN_CHECKS)/scan_shift/$(LEVEL)_fault.log
	grep -q '^FAILED  chain 0:' $(OWN_CHECKS)/scan_shift/$(LEVEL)_fault.log
	echo "scan-shift-fault: passed, the broken chain 0 of $(LEVEL) was caught"

# wire of the clock trunks by layer on the routed level
CLOCK_ODB ?= $(call level_results,$(LEVEL))/6_final.odb

clock-layers:
	mkdir -p $(OWN_CHECKS)
	LEVEL=$(LEVEL) ODB=$(CLOCK_ODB) openroad -exit -no_splash scripts/clock_layers_report.tcl 2>&1 \
	  | tee $(OWN_CHECKS)/clock_layers_$(LEVEL).rpt
	grep -q '^clock-layers: passed' $(OWN_CHECKS)/clock_layers_$(LEVEL).rpt

# the same database judged against the two layers under the assigned ones
clock-layers-fault:
	mkdir -p $(OWN_CHECKS)
	if LEVEL=$(LEVEL) ODB=$(CLOCK_ODB) CLOCK_LAYERS="$(if $(filter gemm_tile,$(LEVEL)),M3 M4,M4 M5)" \
	  openroad -exit -no_splash scripts/clock_layers_report.tcl > $(OWN_CHECKS)/clock_layers_$(LEVEL)_fault.rpt 2>&1; \
	then echo "clock-layers-fault: FAILED, clock-layers passed trunks off their layers"; exit 1; fi
	grep -q '^clock-layers: FAILED, $(LEVEL): [1-9]' $(OWN_CHECKS)/clock_layers_$(LEVEL)_fault.rpt
	tail -n 1 $(OWN_CHECKS)/clock_layers_$(LEVEL)_fault.rpt
	echo "clock-layers-fault: passed, trunks off the wrong layers were caught"

# flat setup, hold and skew over both levels, one session for each mode and corner
FLAT = $(OWN_CHECKS)/flat_timing
FLAT_TILE_NETLIST ?= build/signoff/gemm_tile/layout/final.v
FLAT_TOP_NETLIST ?= build/signoff/shingle_gemm/layout/final.v
FLAT_TILE_SPEF ?= build/signoff/gemm_tile/parasitics/CORNER.spef
FLAT_TOP_SPEF ?= build/signoff/shingle_gemm/parasitics/CORNER.spef
FLAT_OUT ?= $(FLAT)/signoff

flat-timing:
	rm -rf $(FLAT_OUT) && mkdir -p $(FLAT_OUT)
	for mode in func shift; do for corner in SS FF; do \
	  MODE=$$mode CORNER=$$corner SKEW_LIMIT=100 REPORT=$(FLAT_OUT)/$$mode.$$corner.rpt \
	  TILE_NETLIST=$(FLAT_TILE_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  TILE_SPEF=$(subst CORNER,$$corner,$(FLAT_TILE_SPEF)) TOP_SPEF=$(subst CORNER,$$corner,$(FLAT_TOP_SPEF)) \
	  sta -no_splash -exit scripts/flat_timing.tcl > $(FLAT_OUT)/$$mode.$$corner.log 2>&1 & \
	done; done; wait
	cat $(FLAT_OUT)/*.log | grep '^flat_timing:' | tee $(FLAT_OUT)/summary.log
	awk -f scripts/flat_timing_summary.awk $(FLAT_OUT)/summary.log | tee -a $(FLAT_OUT)/summary.log
	grep -q '^flat-timing: passed' $(FLAT_OUT)/summary.log

# stand-in from the clock-tree or else the placed databases, with placement parasitics for both corners
FLAT_KIT = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_PLACED_LIBERTY = $(foreach vt,RVT LVT SLVT,$(wildcard $(FLAT_KIT)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
	$(FLAT_KIT)/fakeram_256x64.lib $(FLAT_KIT)/fakeregfile_128x64.lib

flat-timing-placed:
	mkdir -p $(FLAT)/placed
	for level in gemm_tile shingle_gemm; do \
	  odb=build/flow/$$level/results/asap7/$$level/base/4_cts.odb; \
	  [ -f $$odb ] || odb=build/flow/$$level/results/asap7/$$level/base/3_place.odb; \
	  echo "flat-timing-placed: $$level from $$odb"; \
	  LIBERTY="$(FLAT_PLACED_LIBERTY)" ODB=$$odb NETLIST=$(FLAT)/placed/$$level.v SPEF=$(FLAT)/placed/$$level.spef \
	    openroad -exit -no_splash scripts/flat_timing_placed.tcl > $(FLAT)/placed/$$level.log 2>&1 || exit 1; \
	done
	$(MAKE) --no-print-directory -f scripts/checks.mk flat-timing FLAT_OUT=$(FLAT)/placed/timing \
	  FLAT_TILE_NETLIST=$(FLAT)/placed/gemm_tile.v FLAT_TOP_NETLIST=$(FLAT)/placed/shingle_gemm.v \
	  FLAT_TILE_SPEF=$(FLAT)/placed/gemm_tile.spef FLAT_TOP_SPEF=$(FLAT)/placed/shingle_gemm.spef

# SLVT share of each level and of the whole block
SLVT_LIMIT ?= 32
slvt_odb = $(call first_file,$(foreach stage,6_final 3_place,$(call level_results,$(1))/$(stage).odb))
SLVT_TILE_ODB ?= $(call slvt_odb,gemm_tile)
SLVT_TOP_ODB ?= $(call slvt_odb,shingle_gemm)
SLVT_SHARE = TILE_ODB=$(SLVT_TILE_ODB) TOP_ODB=$(SLVT_TOP_ODB) \
	openroad -exit -no_splash scripts/slvt_share.tcl

slvt-share:
	mkdir -p $(OWN_CHECKS)
	SLVT_LIMIT=$(SLVT_LIMIT) $(SLVT_SHARE) 2>&1 | tee $(OWN_CHECKS)/slvt_share.log
	grep -q '^slvt-share: passed' $(OWN_CHECKS)/slvt_share.log

# the same databases against a limit of 10%
slvt-share-fault:
	mkdir -p $(OWN_CHECKS)
	if SLVT_LIMIT=10 $(SLVT_SHARE) > $(OWN_CHECKS)/slvt_share_fault.log 2>&1; \
	then echo "slvt-share-fault: FAILED, slvt-share passed at a limit of 10%"; exit 1; fi
	grep -E '^(FAILED|slvt-share:)' $(OWN_CHECKS)/slvt_share_fault.log
	grep -q '^slvt-share: FAILED, whole block' $(OWN_CHECKS)/slvt_share_fault.log
	echo "slvt-share-fault: passed, a share over 10% was caught"

# every mode's SDC reads the long-life grade
grade-present:
	python3 scripts/grade_present.py

# a copy of the configurations in which the functional tile SDC has lost its grade line
grade-present-fault:
	rm -rf $(OWN_CHECKS)/grade_fault && mkdir -p $(OWN_CHECKS)/grade_fault
	cp -r signoff constraints designs $(OWN_CHECKS)/grade_fault/
	sed -i '/^source constraints\/grade.tcl/d' $(OWN_CHECKS)/grade_fault/constraints/gemm_tile.func.sdc
	if python3 scripts/grade_present.py --root $(OWN_CHECKS)/grade_fault > $(OWN_CHECKS)/grade_fault.log 2>&1; \
	then echo "grade-present-fault: FAILED, grade-present passed an SDC without the grade"; exit 1; fi
	grep -E '^(FAILED|grade-present:)' $(OWN_CHECKS)/grade_fault.log
	grep -q '^FAILED  constraints/gemm_tile.func.sdc' $(OWN_CHECKS)/grade_fault.log
	echo "grade-present-fault: passed, the missing grade line was caught"

# transition at every clock network pin of a level against the grade's 40 ps on clock nets, in each mode
# at SS, TT and FF, on sign-off's netlist and extraction of the level (the top with the tile's views)
CLOCK_SLEW_LIMIT ?= 40
CLOCK_SLEW_OUT ?= $(OWN_CHECKS)/clock_slew/$(LEVEL)
CLOCK_SLEW_NETLIST ?= build/signoff/$(LEVEL)/layout/final.v
CLOCK_SLEW_SPEF ?= build/signoff/$(LEVEL)/parasitics/CORNER.spef
CLOCK_SLEW_TILE_LIBERTY ?= $(call handoff_toml_var,tile_views)/gemm_tile_CORNER.lib
CLOCK_SLEW_ROLE = SS:slow TT:typical FF:fast

clock-slew:
	rm -rf $(CLOCK_SLEW_OUT) && mkdir -p $(CLOCK_SLEW_OUT)
	for mode in func shift; do for pair in $(CLOCK_SLEW_ROLE); do \
	  corner=$${pair%%:*}; role=$${pair##*:}; \
	  LEVEL=$(LEVEL) MODE=$$mode CORNER=$$corner LIMIT_PS=$(CLOCK_SLEW_LIMIT) NETLIST=$(CLOCK_SLEW_NETLIST) \
	  SPEF=$(subst CORNER,$$corner,$(CLOCK_SLEW_SPEF)) TILE_LIBERTY=$(subst CORNER,$$role,$(CLOCK_SLEW_TILE_LIBERTY)) \
	  REPORT=$(CLOCK_SLEW_OUT)/$$mode.$$corner.rpt \
	  sta -no_splash -exit scripts/clock_slew.tcl > $(CLOCK_SLEW_OUT)/$$mode.$$corner.log 2>&1 & \
	done; done; wait
	cat $(CLOCK_SLEW_OUT)/*.log | grep '^clock_slew:' | tee $(CLOCK_SLEW_OUT)/summary.log
	if [ "$$(grep -c '; passed$$' $(CLOCK_SLEW_OUT)/summary.log)" = 6 ]; \
	then echo "clock-slew: passed, $(LEVEL): every clock network pin within $(CLOCK_SLEW_LIMIT) ps in 2 modes at 3 corners" | tee -a $(CLOCK_SLEW_OUT)/summary.log; \
	else echo "clock-slew: FAILED, $(LEVEL): $$(grep -c '; passed$$' $(CLOCK_SLEW_OUT)/summary.log) of 6 mode and corner runs passed" | tee -a $(CLOCK_SLEW_OUT)/summary.log; exit 1; fi

# the same level against a limit of 15 ps, which its clock buffers' own outputs exceed
clock-slew-fault:
	mkdir -p $(OWN_CHECKS)/clock_slew
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-slew LEVEL=$(LEVEL) CLOCK_SLEW_LIMIT=15 \
	  CLOCK_SLEW_OUT=$(OWN_CHECKS)/clock_slew/$(LEVEL)_fault > $(OWN_CHECKS)/clock_slew/$(LEVEL)_fault.log 2>&1; \
	then echo "clock-slew-fault: FAILED, clock-slew passed $(LEVEL) at 15 ps"; exit 1; fi
	grep -q '^clock_slew: $(LEVEL) func SS: .*FAILED, [1-9][0-9]* over 15 ps' $(OWN_CHECKS)/clock_slew/$(LEVEL)_fault/summary.log
	grep '^clock-slew: FAILED' $(OWN_CHECKS)/clock_slew/$(LEVEL)_fault/summary.log
	echo "clock-slew-fault: passed, clock pins over 15 ps were caught"

# tables of the long-life grade for doc/grade.rst, from sign-off's reports of both levels, flat timing and
# the clock-layer reports
# GRADE_RUN and GRADE_COMMIT name the run that wrote those reports, since the reports do not carry a commit.
GRADE_FLAT ?= $(FLAT_OUT)/summary.log
GRADE_OUT ?= doc/grade_tables.rst
GRADE_REPORT = python3 scripts/grade_report.py --flat $(GRADE_FLAT) --clock-layers $(OWN_CHECKS)

.PHONY: grade-report grade-report-fault

grade-report:
	@test -n "$(GRADE_RUN)" -a -n "$(GRADE_COMMIT)" || { echo "grade-report: FAILED, name the run with GRADE_RUN and GRADE_COMMIT"; exit 1; }
	$(GRADE_REPORT) --signoff build/signoff --run "$(GRADE_RUN)" --commit "$(GRADE_COMMIT)" --out $(GRADE_OUT)

# the same reports with sign-off's timing folders left out
GRADE_FAULT = $(OWN_CHECKS)/grade_report_fault

grade-report-fault:
	rm -rf $(GRADE_FAULT) && mkdir -p $(GRADE_FAULT)/gemm_tile $(GRADE_FAULT)/shingle_gemm
	cp build/signoff/gemm_tile/report.json $(GRADE_FAULT)/gemm_tile/
	cp build/signoff/shingle_gemm/report.json $(GRADE_FAULT)/shingle_gemm/
	if $(GRADE_REPORT) --signoff $(GRADE_FAULT) --run fault --commit none --out $(GRADE_FAULT)/grade_tables.rst \
	  > $(GRADE_FAULT).log 2>&1; \
	then echo "grade-report-fault: FAILED, grade-report passed without the timing reports"; exit 1; fi
	cat $(GRADE_FAULT).log
	grep -q '^grade-report: FAILED, .*/timing/func/SS/effective.sdc does not exist' $(GRADE_FAULT).log
	test ! -f $(GRADE_FAULT)/grade_tables.rst
	echo "grade-report-fault: passed, the missing timing reports were caught and no tables were written"

# hold buffers of the top's tree step by endpoint, start, clock branch and zone
# A report, not a limit. It fails when a database cannot be read or when it finds no hold buffer, which
# with HOLD_BEFORE_ODB means none new since that database.
# The tree step's databases stand in the flow's base folder whether or not an ECO follows.
HOLD_RESULTS = $(call level_results,shingle_gemm)
HOLD_ODB ?= $(HOLD_RESULTS)/4_1_cts.odb
HOLD_BEFORE_ODB ?= $(HOLD_RESULTS)/4_1_cts_attached.odb
HOLD_REPORT ?= $(OWN_CHECKS)/hold_buffers/shingle_gemm.rpt
HOLD_BUFFERS = openroad -no_init -no_splash -exit scripts/hold_buffers.tcl

.PHONY: hold-buffers hold-buffers-fault

hold-buffers:
	mkdir -p $(dir $(HOLD_REPORT))
	HOLD_ODB=$(HOLD_ODB) HOLD_BEFORE_ODB=$(HOLD_BEFORE_ODB) REPORT=$(HOLD_REPORT) $(HOLD_BUFFERS)
	sed -n '/^ buffers  share  zone/,/^$$/p' $(HOLD_REPORT)

# the database before repair given as the repaired one
hold-buffers-fault:
	mkdir -p $(OWN_CHECKS)/hold_buffers
	if HOLD_ODB=$(HOLD_BEFORE_ODB) HOLD_BEFORE_ODB=$(HOLD_BEFORE_ODB) REPORT=$(OWN_CHECKS)/hold_buffers/fault.rpt \
	  $(HOLD_BUFFERS) > $(OWN_CHECKS)/hold_buffers/fault.log 2>&1; \
	then echo "hold-buffers-fault: FAILED, hold-buffers reported a database without hold buffers"; exit 1; fi
	cat $(OWN_CHECKS)/hold_buffers/fault.log
	grep -q '^hold-buffers: FAILED, no hold buffers' $(OWN_CHECKS)/hold_buffers/fault.log
	echo "hold-buffers-fault: passed, the database without hold buffers was caught"

# rst_out of the last south corridor stage held low changes no corridor output under the 16-cycle
# reset rule; the task with resets of 2 or 3 cycles must find a difference
.PHONY: corridor-reset-proof power-sources power-sources-fault
corridor-reset-proof:
	mkdir -p build/formal
	cd tests/formal && sby -f --prefix ../../build/formal/south_corridor_reset south_corridor_reset.sby

# the top's feed points as scripts/power_sources.py writes them
power-sources:
	python3 scripts/power_sources.py --check signoff/shingle_gemm.toml

power-sources-fault:
	mkdir -p build/faults
	sed 's/\["M9", 5.04, 9.87\]/["M9", 5.14, 9.87]/' signoff/shingle_gemm.toml > build/faults/shingle_gemm_moved_pad.toml
	! python3 scripts/power_sources.py --check build/faults/shingle_gemm_moved_pad.toml
	echo "power-sources-fault: passed, a moved feed point was caught"

# picture of the routed tile's clock wiring over the memories, from the database that sign-off reads
.PHONY: tile-clock-image
TILE_IMAGE_ODB ?= build/flow/gemm_tile/results/asap7/gemm_tile/split/6_final.odb
tile-clock-image:
	test -f $(TILE_IMAGE_ODB)
	mkdir -p runs/img
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(TILE_IMAGE_ODB) IMAGE_FILE=$(CURDIR)/runs/img/gemm_tile_clock.png \
		openroad -no_init -no_splash -gui -exit flow/gemm_tile/clock_image.tcl
