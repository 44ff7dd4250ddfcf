BACKEND_BUILD ?= $(abspath build/backend)
BACKEND_VARIANT ?= backend
ECO_VARIANT ?= eco
BACKEND_RESULTS = $(BACKEND_BUILD)/results/ihp-sg13g2/mrx_core/$(BACKEND_VARIANT)
BACKEND_REPORTS = $(BACKEND_BUILD)/reports/ihp-sg13g2/mrx_core/$(BACKEND_VARIANT)
ECO_RESULTS = $(BACKEND_BUILD)/results/ihp-sg13g2/mrx_core/$(ECO_VARIANT)
HANDOFF_DIR = $(BACKEND_BUILD)/handoff
BACKEND_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
               WORK_HOME=$(BACKEND_BUILD) FLOORPLAN_DIR=$(FLOORPLAN_BUILD) KIT_DIR=$(abspath $(KIT_BUILD))
BACKEND_SOURCES = flow/config.mk flow/backend.mk flow/clock_ndr.tcl constraints/mrx_core_func.sdc
TRUNK_REPORT = openroad -python -exit -no_splash scripts/clock_trunk_report.py

.PHONY: flow-cts flow-route flow-final flow-eco clock-report clock-trunks flow-views

# CLOCK TREE
# The back end starts from the placement run's legalized database, in a variant of its own. Timing is repaired
# again once the tree is built.
$(BACKEND_RESULTS)/3_place.odb: $(ORFS_RESULTS)/3_place.odb
	mkdir -p $(BACKEND_RESULTS)
	cp $(ORFS_RESULTS)/3_place.sdc $(BACKEND_RESULTS)/3_place.sdc
	cp $< $@

$(BACKEND_RESULTS)/4_cts.odb: $(BACKEND_RESULTS)/3_place.odb flow/pre_cts.tcl flow/post_cts.tcl flow/stage_timing.tcl $(BACKEND_SOURCES)
	$(BACKEND_ORFS) FLOW_VARIANT=$(BACKEND_VARIANT) do-cts

flow-cts: $(BACKEND_RESULTS)/4_cts.odb

# ROUTING
# The clock is judged at global route, where the trunk has its layers. Placement estimates use one wire model
# for every clock net and read the insertion delay about 0.4 ns high.
$(BACKEND_RESULTS)/5_1_grt.odb: $(BACKEND_RESULTS)/4_cts.odb flow/global_route_setup.tcl
	$(BACKEND_ORFS) FLOW_VARIANT=$(BACKEND_VARIANT) do-5_1_grt
	$(BACKEND_ORFS) FLOW_VARIANT=$(BACKEND_VARIANT) run RUN_SCRIPT=$(abspath scripts/clock_report.tcl) \
	  RUN_LOG_NAME_STEM=5_clock_report CLOCK_DB=$@ CLOCK_SPEF= CLOCK_ESTIMATE=global_routing \
	  PROJECT_SDC=$(abspath constraints/mrx_core_func.sdc) SYNTH_DB=$(ORFS_RESULTS)/1_synth.odb \
	  CLOCK_REPORT=$(BACKEND_REPORTS)/5_clock_report.rpt

$(BACKEND_RESULTS)/5_route.odb: $(BACKEND_RESULTS)/5_1_grt.odb
	$(BACKEND_ORFS) FLOW_VARIANT=$(BACKEND_VARIANT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

flow-route: $(BACKEND_RESULTS)/5_route.odb

# FINAL
$(BACKEND_RESULTS)/6_final.gds: $(BACKEND_RESULTS)/5_route.odb
	$(BACKEND_ORFS) FLOW_VARIANT=$(BACKEND_VARIANT) do-finish
	$(BACKEND_ORFS) FLOW_VARIANT=$(BACKEND_VARIANT) do-gds

flow-final: $(BACKEND_RESULTS)/6_final.gds

# ECO
# The ECO runs on the final database and writes its result as the fill stage of its own variant, from which
# the stock final report and GDS steps are run. Its database is the one that sign-off reads.
ECO_SOURCES = flow/eco.tcl flow/release_test_pins.tcl flow/stage_timing.tcl flow/global_route_setup.tcl

$(ECO_RESULTS)/6_final.gds: $(BACKEND_RESULTS)/6_final.gds $(ECO_SOURCES)
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_*
	$(BACKEND_ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_DB=$(BACKEND_RESULTS)/6_final.odb ECO_SPEF=$(BACKEND_RESULTS)/6_final.spef
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(BACKEND_ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report
	$(BACKEND_ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds

flow-eco: $(ECO_RESULTS)/6_final.gds

# CLOCK REPORTS
# Insertion delay, skew and utilization, and the trunk rule, are read from the final database with its
# extracted parasitics.
ECO_REPORTS = $(BACKEND_BUILD)/reports/ihp-sg13g2/mrx_core/$(ECO_VARIANT)

clock-report: $(ECO_RESULTS)/6_final.gds
	$(BACKEND_ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(abspath scripts/clock_report.tcl) \
	  RUN_LOG_NAME_STEM=6_clock_report CLOCK_DB=$(ECO_RESULTS)/6_final.odb CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef \
	  PROJECT_SDC=$(abspath constraints/mrx_core_func.sdc) SYNTH_DB=$(ORFS_RESULTS)/1_synth.odb \
	  CLOCK_REPORT=$(ECO_REPORTS)/6_clock_report.rpt

clock-trunks: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(ECO_REPORTS)
	$(TRUNK_REPORT) --odb $(ECO_RESULTS)/6_final.odb --report $(ECO_REPORTS)/6_clock_trunks.rpt

# HAND-OFF VIEWS
# Each timing view is written in a session of its own, because a session with several corners gives the
# fast view the slow clock-to-output times.
flow-views: $(ECO_RESULTS)/6_final.gds
	$(BACKEND_ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-generate_abstract CORNERS=slow
	$(BACKEND_ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-generate_abstract CORNERS=typ
	$(BACKEND_ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-generate_abstract CORNERS=fast
	mkdir -p $(HANDOFF_DIR)
	cp $(ECO_RESULTS)/6_final.gds $(HANDOFF_DIR)/mrx_core.gds
	cp $(ECO_RESULTS)/mrx_core.lef $(HANDOFF_DIR)/mrx_core.lef
	cp $(ECO_RESULTS)/mrx_core_slow.lib $(HANDOFF_DIR)/mrx_core_slow_1p08V_125C_aged.lib
	cp $(ECO_RESULTS)/mrx_core_typ.lib $(HANDOFF_DIR)/mrx_core_typ_1p20V_25C.lib
	cp $(ECO_RESULTS)/mrx_core_fast.lib $(HANDOFF_DIR)/mrx_core_fast_1p32V_m40C.lib
	cp $(ECO_RESULTS)/6_final.v $(HANDOFF_DIR)/mrx_core.v
	cp $(ECO_RESULTS)/6_final.spef $(HANDOFF_DIR)/mrx_core.spef
	cp constraints/mrx_core_func.sdc constraints/mrx_core_shift.sdc $(HANDOFF_DIR)/
