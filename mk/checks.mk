CHECKS_BUILD = build/checks
SCAN_ODB ?= $(firstword $(wildcard $(ECO_RESULTS)/6_final.odb $(BACKEND_RESULTS)/6_final.odb $(BACKEND_RESULTS)/5_route.odb $(ORFS_RESULTS)/3_place.odb))

.PHONY: four-state scan-shift macro-reset-check checks-bad-input

# FOUR-STATE SIMULATION
four-state:
	$(PYTHON) scripts/four_state_check.py --build $(CHECKS_BUILD)/four_state

# SCAN SHIFT
# The latest database holds the stitched chains, and the final one its netlist after every repair.
scan-shift:
	@test -n "$(SCAN_ODB)" || { echo "scan-shift: no database from placement or later in $(ORFS_RESULTS)"; exit 1; }
	$(OPENROAD_PYTHON) scripts/scan_shift_check.py --odb $(SCAN_ODB) --build $(CHECKS_BUILD)/scan_shift

# SRAM INPUT RESETS
macro-reset-check:
	$(OPENROAD_PYTHON) scripts/macro_reset_check.py --netlist $(ORFS_RESULTS)/1_2_yosys.v

# OWN CHECKS ON BAD INPUT
# Each check must fail here, with the message that names the planted fault. The clock report is given a
# database without a tree and the trunk report one without detailed wires.
checks-bad-input:
	@test -n "$(SCAN_ODB)" || { echo "checks-bad-input: no database from placement or later"; exit 1; }
	rm -rf $(CHECKS_BUILD)/bad_rtl
	mkdir -p $(CHECKS_BUILD)
	cp -r rtl $(CHECKS_BUILD)/bad_rtl
	sed -i "/lo_tune_in <= '0;/d" $(CHECKS_BUILD)/bad_rtl/sweep_sequencer.sv
	! $(PYTHON) scripts/four_state_check.py --rtl $(CHECKS_BUILD)/bad_rtl \
	  --build $(CHECKS_BUILD)/four_state_bad > $(CHECKS_BUILD)/four_state_bad.log 2>&1
	grep -q "FOUR-STATE FAIL .*lo_tune_in is unknown" $(CHECKS_BUILD)/four_state_bad.log
	rm -rf $(CHECKS_BUILD)/bad_capture_rtl
	cp -r rtl $(CHECKS_BUILD)/bad_capture_rtl
	sed -i "/rd_data <= '0;/d" $(CHECKS_BUILD)/bad_capture_rtl/sram_512x64.sv
	! $(PYTHON) scripts/four_state_check.py --rtl $(CHECKS_BUILD)/bad_capture_rtl \
	  --build $(CHECKS_BUILD)/four_state_capture_bad > $(CHECKS_BUILD)/four_state_capture_bad.log 2>&1
	grep -q "FOUR-STATE FAIL .*u_plan_ram.rd_data is unknown" $(CHECKS_BUILD)/four_state_capture_bad.log
	sed '/ u_plan_ram (/,/);/ s/\.rst_n(smp_rst_n)/.rst_n(rst_smp_n)/' $(ORFS_RESULTS)/1_2_yosys.v > $(CHECKS_BUILD)/raw_reset.v
	grep -q "rst_n(rst_smp_n)" $(CHECKS_BUILD)/raw_reset.v
	! $(OPENROAD_PYTHON) scripts/macro_reset_check.py --netlist $(CHECKS_BUILD)/raw_reset.v \
	  > $(CHECKS_BUILD)/macro_reset_bad.log 2>&1
	grep -q "macro-reset FAIL: u_plan_ram/.*follows the port rst_smp_n" $(CHECKS_BUILD)/macro_reset_bad.log
	GOOD_ODB=$(SCAN_ODB) BAD_ODB=$(abspath $(CHECKS_BUILD))/scan_enable_tied.odb \
	  openroad -exit -no_splash tests/cases/checks/scan_enable_tied.tcl
	! $(OPENROAD_PYTHON) scripts/scan_shift_check.py --odb $(CHECKS_BUILD)/scan_enable_tied.odb \
	  --build $(CHECKS_BUILD)/scan_shift_bad > $(CHECKS_BUILD)/scan_shift_bad.log 2>&1
	grep -q "SCAN FAIL chain" $(CHECKS_BUILD)/scan_shift_bad.log
	! $(BACKEND_ORFS) FLOW_VARIANT=$(BACKEND_VARIANT) run RUN_SCRIPT=$(abspath scripts/clock_report.tcl) \
	  RUN_LOG_NAME_STEM=clock_report_untreed CLOCK_DB=$(BACKEND_RESULTS)/3_place.odb CLOCK_SPEF= \
	  PROJECT_SDC=$(abspath constraints/mrx_core_func.sdc) SYNTH_DB=$(ORFS_RESULTS)/1_synth.odb \
	  CLOCK_REPORT=$(abspath $(CHECKS_BUILD))/clock_report_untreed.rpt > $(CHECKS_BUILD)/clock_report_bad.log 2>&1
	grep -q "clk_smp drives [0-9]* pins with no tree between" $(CHECKS_BUILD)/clock_report_bad.log
	! $(TRUNK_REPORT) --odb $(BACKEND_RESULTS)/5_1_grt.odb --report $(CHECKS_BUILD)/clock_trunks_unrouted.rpt \
	  > $(CHECKS_BUILD)/clock_trunks_bad.log 2>&1
	grep -q "FAIL clk_smp: no wire" $(CHECKS_BUILD)/clock_trunks_bad.log
