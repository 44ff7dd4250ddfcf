CHECKS_BUILD = build/checks

# CHECKED LAYOUT
# The own checks read the release 1.2 ECO stage, the frozen synthesis and the frozen RTL. An ECO names its own
# layout, netlist and RTL on the command line of a sub-make. The four-state check reads rtl/ unless
# LAYOUT_RTL names another folder.
LAYOUT_VARIANT = $(ECO_VARIANT)
LAYOUT_RESULTS = $(ECO_RESULTS)
LAYOUT_REPORTS = $(ECO_REPORTS)
LAYOUT_NETLIST = $(ORFS_RESULTS)/1_2_yosys.v
LAYOUT_SYNTH_DB = $(ORFS_RESULTS)/1_synth.odb
LAYOUT_RTL =
SCAN_ODB ?= $(firstword $(wildcard $(LAYOUT_RESULTS)/6_final.odb $(BACKEND_RESULTS)/6_final.odb $(BACKEND_RESULTS)/5_route.odb $(ORFS_RESULTS)/3_place.odb))

.PHONY: four-state scan-shift macro-reset-check floorplan-check checks-bad-input

# FOUR-STATE SIMULATION
four-state:
	$(PYTHON) scripts/four_state_check.py $(if $(LAYOUT_RTL),--rtl $(LAYOUT_RTL) )--build $(CHECKS_BUILD)/four_state

# SCAN SHIFT
# The latest database holds the stitched chains, and the final one its netlist after every repair.
scan-shift:
	@test -n "$(SCAN_ODB)" || { echo "scan-shift: no database from placement or later in $(ORFS_RESULTS)"; exit 1; }
	$(OPENROAD_PYTHON) scripts/scan_shift_check.py --odb $(SCAN_ODB) --build $(CHECKS_BUILD)/scan_shift

# SRAM INPUT RESETS
macro-reset-check:
	$(OPENROAD_PYTHON) scripts/macro_reset_check.py --netlist $(LAYOUT_NETLIST)

# FLOORPLAN OF THE FINAL LAYOUT
# The placement check of the flow, on the final database, with every cell held to the macro halos.
floorplan-check:
	mkdir -p $(LAYOUT_REPORTS)
	set -o pipefail; $(OPENROAD_PYTHON) scripts/check_floorplan.py --odb $(LAYOUT_RESULTS)/6_final.odb \
	  --floorplan $(FLOORPLAN_BUILD)/floorplan.json --config flow/config.mk --legalized | tee $(LAYOUT_REPORTS)/6_floorplan_check.rpt

# OWN CHECKS ON BAD INPUT
# Each check must fail here, with the message that names the planted fault. The clock report is given a
# database without a tree, an exclusion that matches no sink and a tree with one SRAM clock pin moved a level
# up. The reset report is given the placed database, whose reset still runs through placement's buffer chains,
# and the trunk report a database without detailed wires.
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
	! $(BACKEND_ORFS) FLOW_VARIANT=$(BACKEND_VARIANT) run RUN_SCRIPT=$(abspath scripts/clock_report.tcl) \
	  RUN_LOG_NAME_STEM=clock_report_unmatched CLOCK_DB=$(BACKEND_RESULTS)/4_cts.odb CLOCK_SPEF= \
	  CLOCK_EXCLUDE='no_such_register/*' \
	  PROJECT_SDC=$(abspath constraints/mrx_core_func.sdc) SYNTH_DB=$(ORFS_RESULTS)/1_synth.odb \
	  CLOCK_REPORT=$(abspath $(CHECKS_BUILD))/clock_report_unmatched.rpt > $(CHECKS_BUILD)/clock_report_unmatched.log 2>&1
	grep -q "CLOCK_EXCLUDE pattern no_such_register/\* matches no clock sink" $(CHECKS_BUILD)/clock_report_unmatched.log
	printf '%s\n' 'read_db $(BACKEND_RESULTS)/4_cts.odb' \
	  'set pin [[[ord::get_db_block] findInst u_plan_ram/u_macro] findITerm A_CLK]' \
	  'foreach term [[$$pin getNet] getITerms] {if {[$$term isOutputSignal]} {set final [$$term getInst]}}' \
	  '$$pin disconnect' \
	  '$$pin connect [[$$final findITerm A] getNet]' \
	  'write_db $(abspath $(CHECKS_BUILD))/clock_moved_sink.odb' > $(CHECKS_BUILD)/clock_moved_sink.tcl
	openroad -exit -no_splash $(CHECKS_BUILD)/clock_moved_sink.tcl > $(CHECKS_BUILD)/clock_moved_sink.log 2>&1
	! $(BACKEND_ORFS) FLOW_VARIANT=$(BACKEND_VARIANT) run RUN_SCRIPT=$(abspath scripts/clock_report.tcl) \
	  RUN_LOG_NAME_STEM=clock_report_moved_sink CLOCK_DB=$(abspath $(CHECKS_BUILD))/clock_moved_sink.odb \
	  CLOCK_SPEF= CLOCK_EXCLUDE= \
	  PROJECT_SDC=$(abspath constraints/mrx_core_func.sdc) SYNTH_DB=$(ORFS_RESULTS)/1_synth.odb \
	  CLOCK_REPORT=$(abspath $(CHECKS_BUILD))/clock_report_moved_sink.rpt > $(CHECKS_BUILD)/clock_report_moved_sink.log 2>&1
	grep -q "FAIL SRAM clock pins: 1 pin at [0-9]* stages, where the other clk_smp sinks have [0-9]* (e.g. u_plan_ram/u_macro/A_CLK)" \
	  $(CHECKS_BUILD)/clock_report_moved_sink.log
	! $(call reset_report,$(BACKEND_RESULTS)/3_place.odb,,placement,slow_1p08V_125C_aged,func,$(abspath $(CHECKS_BUILD))/reset_report_placed.rpt) \
	  > $(CHECKS_BUILD)/reset_report_placed.log 2>&1
	grep -q "FAIL reset net smp_rst_n reaches its pins through [0-9]* to [0-9]* buffers" $(CHECKS_BUILD)/reset_report_placed.log
	! $(TRUNK_REPORT) --odb $(BACKEND_RESULTS)/5_1_grt.odb --report $(CHECKS_BUILD)/clock_trunks_unrouted.rpt \
	  > $(CHECKS_BUILD)/clock_trunks_bad.log 2>&1
	grep -q "FAIL clk_smp: no wire" $(CHECKS_BUILD)/clock_trunks_bad.log

# STRICT ANTENNA CHECK
# Sign-off's antenna check runs check_antennas on the routed wires, which sees neither the wires nor the gates
# inside an SRAM, and the kit's antenna deck counts a diode or a driver as a gate's protection on every layer
# once any layer joins it. The strict copy of the kit's deck, written at run time into the build folder, counts
# a diode or a driver only on the layers at and above the one whose etch first joins it to the gate, and reads
# the whole GDS, the SRAMs' own metal and gates included. scripts/antenna_report.py judges its report: every
# item is a failure, none is waived, and a deck that did not finish or a report that can't be read fails.
ANTENNA_KIT_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_BUILD = $(CHECKS_BUILD)/antenna
ANTENNA_THREADS = 8
ANTENNA_REPORT = $(OPENROAD_PYTHON) scripts/antenna_report.py --top
ANTENNA_CASES = build/checks/antenna_cases

.PHONY: antenna-deck antenna-gds antenna-gds-bad-input

# The three edits: no net-wide diode flag, and each layer's ratio set to zero where a diode of more than
# 0.16 um2 is joined by that layer and the ones below it. The deck must differ from the kit's in those lines only.
antenna-deck:
	mkdir -p $(ANTENNA_BUILD)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" $(ANTENNA_KIT_DECKS)/antenna.drc > $(ANTENNA_BUILD)/strict.drc
	test "$$(diff $(ANTENNA_KIT_DECKS)/antenna.drc $(ANTENNA_BUILD)/strict.drc | grep -c '^>')" = 4
	grep -q "put('has_diode', 0)" $(ANTENNA_BUILD)/strict.drc
	grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" $(ANTENNA_BUILD)/strict.drc

antenna-gds: $(LAYOUT_RESULTS)/6_final.gds antenna-deck
	mkdir -p $(LAYOUT_REPORTS)
	rm -f $(ANTENNA_BUILD)/6_final.lyrdb $(ANTENNA_BUILD)/6_final.log
	klayout -b -r $(ANTENNA_BUILD)/strict.drc -rd input=$< -rd topcell=mrx_core -rd report=$(abspath $(ANTENNA_BUILD))/6_final.lyrdb \
	  -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_BUILD)/6_final.log 2>&1 || { tail -5 $(ANTENNA_BUILD)/6_final.log; exit 1; }
	$(ANTENNA_REPORT) mrx_core --lyrdb $(ANTENNA_BUILD)/6_final.lyrdb --log $(ANTENNA_BUILD)/6_final.log \
	  --odb $(LAYOUT_RESULTS)/6_final.odb --report $(LAYOUT_REPORTS)/6_antenna_strict.rpt

# A gate under a Metal1 plate of 1,500 times its area must pass with a diode that Metal1 joins, and fail on
# Metal1 with one that only Metal2 joins (which the kit's deck passes) and with none.
antenna-gds-bad-input: antenna-deck
	rm -rf $(ANTENNA_CASES)
	$(KLAYOUT_PYTHON) tests/cases/antenna/diode_cases.py --output-dir $(ANTENNA_CASES)
	set -e; for case in diode_on_metal1 diode_on_metal2 no_diode; do \
	  klayout -b -r $(ANTENNA_BUILD)/strict.drc -rd input=$(ANTENNA_CASES)/$$case.gds -rd topcell=antenna_case \
	    -rd report=$(abspath $(ANTENNA_CASES))/$$case.lyrdb -rd threads=2 > $(ANTENNA_CASES)/$$case.log 2>&1; \
	  done
	$(ANTENNA_REPORT) antenna_case --lyrdb $(ANTENNA_CASES)/diode_on_metal1.lyrdb --log $(ANTENNA_CASES)/diode_on_metal1.log \
	  --report $(ANTENNA_CASES)/diode_on_metal1.rpt > /dev/null
	for case in diode_on_metal2 no_diode; do \
	  ! $(ANTENNA_REPORT) antenna_case --lyrdb $(ANTENNA_CASES)/$$case.lyrdb --log $(ANTENNA_CASES)/$$case.log \
	    --report $(ANTENNA_CASES)/$$case.rpt > /dev/null || exit 1; \
	  grep -q "^FAIL gate at (0.500, 0.250) in antenna_case .*: Ant.b_Metal1 ratio 1538.5 against 200" $(ANTENNA_CASES)/$$case.rpt || exit 1; \
	  grep -q "^ANTENNA FAIL: 1 gates break the antenna rules" $(ANTENNA_CASES)/$$case.rpt || exit 1; \
	done
	@echo "antenna-gds-bad-input: the strict deck passes the diode on Metal1 and fails the diode on Metal2 and no diode"
