# project checks that the sign-off command does not make

TOP_RTL = rtl/gemm_pkg.sv $(filter-out rtl/gemm_pkg.sv,$(shell python3 -c "import json; print(' '.join(json.load(open('designs/shingle_gemm.json'))['files']))"))
SRAM_MODELS = rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_128x64.sv
XCHECK = tests/reset_xcheck/icg_model.v tests/reset_xcheck/tb_reset_xcheck.sv

.PHONY: model-test docs-check reset-xcheck reset-xcheck-fault check-floorplan check-floorplan-fault cases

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
