FLOW_BUILD ?= $(abspath build/flow)
KIT_BUILD = build/kit
ORFS_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/mrx_core/base
ORFS_REPORTS = $(FLOW_BUILD)/reports/ihp-sg13g2/mrx_core/base
ORFS_LOGS = $(FLOW_BUILD)/logs/ihp-sg13g2/mrx_core/base
FLOORPLAN_BUILD = $(FLOW_BUILD)/floorplan
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
       WORK_HOME=$(FLOW_BUILD) FLOORPLAN_DIR=$(FLOORPLAN_BUILD) KIT_DIR=$(abspath $(KIT_BUILD))
OPENROAD_PYTHON = openroad -python -exit -no_splash -threads 4

STOCK_SLOW = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
AGED_LIBS = $(KIT_BUILD)/sg13g2_stdcell_slow_1p08V_125C_aged.lib \
            $(foreach sram,$(SRAM_MASTERS),$(KIT_BUILD)/$(sram)_slow_1p08V_125C_aged.lib)
CHECKED_CELLS = sg13g2_inv_1 sg13g2_nand2_1 sg13g2_buf_8 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_slgcp_1

.PHONY: kit flow-synth flow-floorplan flow-global-place flow-place ci-flow flow-early flow-check check-cases

# KIT
kit: $(KIT_BUILD)/aged.checked

$(KIT_BUILD)/sg13g2_stdcell_slow_1p08V_125C_aged.lib: $(STOCK_SLOW) kit/age_liberty.py
	python3 kit/age_liberty.py $< $@

$(KIT_BUILD)/RM_%_slow_1p08V_125C_aged.lib: $(SRAM_VIEWS)/lib/RM_%_slow_1p08V_125C.lib kit/age_liberty.py
	python3 kit/age_liberty.py $< $@

$(KIT_BUILD)/aged.checked: $(AGED_LIBS) kit/check_aged.py
	python3 kit/check_aged.py $(STOCK_SLOW) $(KIT_BUILD)/sg13g2_stdcell_slow_1p08V_125C_aged.lib --cells $(CHECKED_CELLS)
	$(foreach sram,$(SRAM_MASTERS),python3 kit/check_aged.py $(SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib \
	  $(KIT_BUILD)/$(sram)_slow_1p08V_125C_aged.lib --cells $(sram) &&) true
	touch $@

# SYNTHESIS
# A constraint that matches nothing is only a warning when the SDC is read, so the log is searched for one.
flow-synth: kit
	$(ORFS) synth
	! grep -E "WARNING STA-[0-9]+\].*(not found|no valid|ignored)" $(ORFS_LOGS)/1_synth.log

# FLOORPLAN
# The outline is fixed at RTL freeze to the core that the frozen design's synthesis gave.
FLOORPLAN_ARGS = --core 2226.24 1481.76

# A new synthesis or a changed floorplan script restarts the flow from the floorplan.
FLOORPLAN_SCRIPTS = flow/floorplan.py flow/place_lo_registers.tcl flow/scan_replace.tcl flow/pdn.tcl flow/tracks.tcl flow/cut_macro_rows.tcl

$(FLOORPLAN_BUILD)/floorplan.mk: $(ORFS_RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS)
	python3 flow/floorplan.py --stat $(ORFS_REPORTS)/synth_stat.txt --out $(FLOORPLAN_BUILD) $(FLOORPLAN_ARGS) \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAM_MASTERS),$(SRAM_VIEWS)/lef/$(sram).lef)
	rm -f $(ORFS_RESULTS)/2_* $(ORFS_RESULTS)/3_*

flow-floorplan: flow-synth $(FLOORPLAN_BUILD)/floorplan.mk
	$(ORFS) floorplan

# PLACEMENT
flow-global-place: flow-floorplan
	$(ORFS) $(ORFS_RESULTS)/3_3_place_gp.odb

# Placed timing is reported against the committed functional SDC, with test pins held as sign-off holds them.
flow-place: flow-global-place
	$(ORFS) place
	$(ORFS) place_repair_timing
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report_timing.tcl) RUN_LOG_NAME_STEM=3_7_timing \
	  TIMING_DB=3_6_place_repair_timing.odb TIMING_REPORT=3_7_timing.rpt PROJECT_SDC=$(abspath constraints/mrx_core_func.sdc)
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --odb $(ORFS_RESULTS)/3_6_place_repair_timing.odb \
	  --floorplan $(FLOORPLAN_BUILD)/floorplan.json --config flow/config.mk --legalized

# The back end starts from this database, which the flow remakes only when its inputs are newer.
$(ORFS_RESULTS)/3_place.odb: flow-place ;

# CI
flow-early: flow-global-place
	signoff run signoff/mrx_core.toml --early $(ORFS_RESULTS)/3_3_place_gp.odb

flow-check: flow-global-place
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --odb $(ORFS_RESULTS)/3_3_place_gp.odb \
	  --floorplan $(FLOORPLAN_BUILD)/floorplan.json --config flow/config.mk

ci-flow: flow-early flow-check

# OWN CHECKS ON BAD INPUT
# Each check must fail here: the stock Liberty is no aged view, and the macro case breaks the floorplan.
check-cases: kit $(ORFS_RESULTS)/3_3_place_gp.odb
	! python3 kit/check_aged.py $(STOCK_SLOW) $(STOCK_SLOW) --cells $(CHECKED_CELLS)
	GOOD_ODB=$(ORFS_RESULTS)/3_3_place_gp.odb BAD_ODB=$(FLOW_BUILD)/macro_facing_edge.odb \
	  openroad -exit -no_splash tests/cases/flow/macro_facing_edge.tcl
	! $(OPENROAD_PYTHON) scripts/check_floorplan.py --odb $(FLOW_BUILD)/macro_facing_edge.odb \
	  --floorplan $(FLOORPLAN_BUILD)/floorplan.json --config flow/config.mk
	GOOD_ODB=$(ORFS_RESULTS)/3_3_place_gp.odb BAD_ODB=$(FLOW_BUILD)/row_across_macro.odb \
	  openroad -exit -no_splash tests/cases/flow/row_across_macro.tcl
	! $(OPENROAD_PYTHON) scripts/check_floorplan.py --odb $(FLOW_BUILD)/row_across_macro.odb \
	  --floorplan $(FLOORPLAN_BUILD)/floorplan.json --config flow/config.mk > $(FLOW_BUILD)/row_across_macro.log 2>&1
	grep -q "rows: ROW_ACROSS crosses u_plan_ram" $(FLOW_BUILD)/row_across_macro.log
