BACKEND_BUILD ?= $(abspath build/backend)
BACKEND_VARIANT ?= backend
ECO_VARIANT ?= eco
BACKEND_RESULTS = $(BACKEND_BUILD)/results/ihp-sg13g2/mrx_core/$(BACKEND_VARIANT)
BACKEND_REPORTS = $(BACKEND_BUILD)/reports/ihp-sg13g2/mrx_core/$(BACKEND_VARIANT)
ECO_RESULTS = $(BACKEND_BUILD)/results/ihp-sg13g2/mrx_core/$(ECO_VARIANT)
HANDOFF_DIR ?= $(BACKEND_BUILD)/handoff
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

# The clock structure is built by script in place of the tree builder, and timing is repaired once it stands.
$(BACKEND_RESULTS)/4_cts.odb: $(BACKEND_RESULTS)/3_place.odb flow/clock_tree.tcl flow/tree_skeleton.tcl flow/reset_tree.tcl flow/clock_wire.tcl flow/release_test_pins.tcl \
                              flow/stage_timing.tcl $(BACKEND_SOURCES)
	$(BACKEND_ORFS) FLOW_VARIANT=$(BACKEND_VARIANT) run RUN_SCRIPT=$(abspath flow/clock_tree.tcl) RUN_LOG_NAME_STEM=4_1_cts
	$(BACKEND_ORFS) FLOW_VARIANT=$(BACKEND_VARIANT) do-4_cts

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
	$(foreach corner,$(RESET_CORNERS),$(call reset_report,$@,,global_routing,$(corner),func,$(BACKEND_REPORTS)/5_reset_func_$(corner).rpt) &&) true

# The trunks are routed first and alone on Metal4 and Metal5, held as fixed metal with the rule's spacing
# through the signal route, and released as routed nets. Each route runs in a session of its own, because a
# second detailed route in one session keeps the first one's layer range.
ROUTE_SOURCES = flow/route_trunks.tcl flow/trunk_hold.py flow/route_signals.tcl
TRUNK_HOLD = $(OPENROAD_PYTHON) flow/trunk_hold.py

$(BACKEND_RESULTS)/5_route.odb: $(BACKEND_RESULTS)/5_1_grt.odb $(ROUTE_SOURCES)
	$(BACKEND_ORFS) FLOW_VARIANT=$(BACKEND_VARIANT) run RUN_SCRIPT=$(abspath flow/route_trunks.tcl) RUN_LOG_NAME_STEM=5_2_0_trunks \
	  ROUTE_INPUT_DB=$< ROUTE_OUTPUT_DB=$(BACKEND_RESULTS)/5_2_0_trunks.odb
	$(TRUNK_HOLD) hold --input $(BACKEND_RESULTS)/5_2_0_trunks.odb --output $(BACKEND_RESULTS)/5_2_1_held.odb \
	  --map $(BACKEND_RESULTS)/5_2_1_held.json
	$(BACKEND_ORFS) FLOW_VARIANT=$(BACKEND_VARIANT) run RUN_SCRIPT=$(abspath flow/route_signals.tcl) RUN_LOG_NAME_STEM=5_2_2_signals \
	  ROUTE_INPUT_DB=$(BACKEND_RESULTS)/5_2_1_held.odb ROUTE_OUTPUT_DB=$(BACKEND_RESULTS)/5_2_2_signals.odb \
	  ROUTE_DRC_REPORT=$(BACKEND_REPORTS)/5_route_drc.rpt
	$(TRUNK_HOLD) release --input $(BACKEND_RESULTS)/5_2_2_signals.odb --output $(BACKEND_RESULTS)/5_2_route.odb \
	  --map $(BACKEND_RESULTS)/5_2_1_held.json
	$(BACKEND_ORFS) FLOW_VARIANT=$(BACKEND_VARIANT) do-5_3_fillcell do-5_route do-5_route.sdc

flow-route: $(BACKEND_RESULTS)/5_route.odb

# FINAL
$(BACKEND_RESULTS)/6_final.gds: $(BACKEND_RESULTS)/5_route.odb
	$(BACKEND_ORFS) FLOW_VARIANT=$(BACKEND_VARIANT) do-finish
	$(BACKEND_ORFS) FLOW_VARIANT=$(BACKEND_VARIANT) do-gds

flow-final: $(BACKEND_RESULTS)/6_final.gds

# ECO
# The ECO runs on the final database and writes its result as the fill stage of its own variant, from which
# the stock final report and GDS steps are run. It runs twice: the second round repairs, on the extraction of
# the first, what the first round's estimates missed and what its late repairs took from hold. The database of
# the second round is the one that sign-off reads. Its detailed route holds the trunks as the route stage does.
ECO_SOURCES = flow/eco.tcl flow/eco_finish.tcl flow/release_test_pins.tcl flow/stage_timing.tcl flow/global_route_setup.tcl \
              flow/trunk_hold.py flow/route_signals.tcl
ECO_FIRST_VARIANT ?= eco_first
ECO_FIRST_RESULTS = $(BACKEND_BUILD)/results/ihp-sg13g2/mrx_core/$(ECO_FIRST_VARIANT)

# One round: variant, and the folder of the database that it starts from.
define eco_round
	mkdir -p $(BACKEND_BUILD)/results/ihp-sg13g2/mrx_core/$(1) $(BACKEND_BUILD)/reports/ihp-sg13g2/mrx_core/$(1)
	rm -f $(BACKEND_BUILD)/results/ihp-sg13g2/mrx_core/$(1)/6_*
	$(BACKEND_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_DB=$(2)/6_final.odb ECO_SPEF=$(2)/6_final.spef
	$(TRUNK_HOLD) hold --input $(BACKEND_BUILD)/results/ihp-sg13g2/mrx_core/$(1)/6_0_eco_grt.odb \
	  --output $(BACKEND_BUILD)/results/ihp-sg13g2/mrx_core/$(1)/6_0_eco_held.odb \
	  --map $(BACKEND_BUILD)/results/ihp-sg13g2/mrx_core/$(1)/6_0_eco_held.json
	$(BACKEND_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(abspath flow/route_signals.tcl) RUN_LOG_NAME_STEM=6_0_eco_route \
	  ROUTE_INPUT_DB=$(BACKEND_BUILD)/results/ihp-sg13g2/mrx_core/$(1)/6_0_eco_held.odb \
	  ROUTE_OUTPUT_DB=$(BACKEND_BUILD)/results/ihp-sg13g2/mrx_core/$(1)/6_0_eco_routed.odb \
	  ROUTE_DRC_REPORT=$(BACKEND_BUILD)/reports/ihp-sg13g2/mrx_core/$(1)/6_0_eco_drc.rpt
	$(TRUNK_HOLD) release --input $(BACKEND_BUILD)/results/ihp-sg13g2/mrx_core/$(1)/6_0_eco_routed.odb \
	  --output $(BACKEND_BUILD)/results/ihp-sg13g2/mrx_core/$(1)/6_0_eco_released.odb \
	  --map $(BACKEND_BUILD)/results/ihp-sg13g2/mrx_core/$(1)/6_0_eco_held.json
	$(BACKEND_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(abspath flow/eco_finish.tcl) RUN_LOG_NAME_STEM=6_0_eco_finish \
	  ECO_ROUTED_DB=$(BACKEND_BUILD)/results/ihp-sg13g2/mrx_core/$(1)/6_0_eco_released.odb
	cp $(BACKEND_BUILD)/results/ihp-sg13g2/mrx_core/$(1)/6_1_fill.sdc $(BACKEND_BUILD)/results/ihp-sg13g2/mrx_core/$(1)/6_final.sdc
	$(BACKEND_ORFS) FLOW_VARIANT=$(1) do-6_report
	$(BACKEND_ORFS) FLOW_VARIANT=$(1) do-gds
endef

$(ECO_FIRST_RESULTS)/6_final.gds: $(BACKEND_RESULTS)/6_final.gds $(ECO_SOURCES)
	$(call eco_round,$(ECO_FIRST_VARIANT),$(BACKEND_RESULTS))

$(ECO_RESULTS)/6_final.gds: $(ECO_FIRST_RESULTS)/6_final.gds $(ECO_SOURCES)
	$(call eco_round,$(ECO_VARIANT),$(ECO_FIRST_RESULTS))

flow-eco: $(ECO_RESULTS)/6_final.gds

# RESET REPORTS
# Recovery and removal of both domains, and the depth and transition of the reset trees, one corner and mode
# a session: database, SPEF, estimate without one, corner, mode and the report's name.
RESET_CORNERS = slow_1p08V_125C_aged fast_1p32V_m40C
define reset_report
PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 RESET_DB=$(1) RESET_SPEF=$(2) RESET_ESTIMATE=$(3) RESET_CORNER=$(4) \
  RESET_LIBS="$(VIEWS_LIBS_$(4))" RESET_MODE=$(5) RESET_SDC=constraints/mrx_core_$(5).sdc RESET_REPORT=$(6) \
  openroad -exit -no_splash -threads 4 scripts/reset_report.tcl
endef

.PHONY: reset-report

reset-report: $(LAYOUT_RESULTS)/6_final.gds
	mkdir -p $(LAYOUT_REPORTS)
	$(foreach mode,func shift,$(foreach corner,$(RESET_CORNERS),\
	  $(call reset_report,$(LAYOUT_RESULTS)/6_final.odb,$(LAYOUT_RESULTS)/6_final.spef,,$(corner),$(mode),$(LAYOUT_REPORTS)/6_reset_$(mode)_$(corner).rpt) &&)) true

# CLOCK REPORTS
# Insertion delay, skew and utilization, and the trunk rule, are read from the final database with its
# extracted parasitics.
ECO_REPORTS = $(BACKEND_BUILD)/reports/ihp-sg13g2/mrx_core/$(ECO_VARIANT)

clock-report: $(LAYOUT_RESULTS)/6_final.gds
	$(BACKEND_ORFS) FLOW_VARIANT=$(LAYOUT_VARIANT) run RUN_SCRIPT=$(abspath scripts/clock_report.tcl) \
	  RUN_LOG_NAME_STEM=6_clock_report CLOCK_DB=$(LAYOUT_RESULTS)/6_final.odb CLOCK_SPEF=$(LAYOUT_RESULTS)/6_final.spef \
	  PROJECT_SDC=$(abspath constraints/mrx_core_func.sdc) SYNTH_DB=$(LAYOUT_SYNTH_DB) \
	  CLOCK_REPORT=$(LAYOUT_REPORTS)/6_clock_report.rpt

clock-trunks: $(LAYOUT_RESULTS)/6_final.gds
	mkdir -p $(LAYOUT_REPORTS)
	$(TRUNK_REPORT) --odb $(LAYOUT_RESULTS)/6_final.odb --report $(LAYOUT_REPORTS)/6_clock_trunks.rpt

# METAL DENSITY
# The chip adds metal fill over the whole die, so the block's own densities are listed beside the PDK's
# density rules and no verdict is drawn.
DENSITY_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
METAL_DENSITY = $(KLAYOUT_PYTHON) scripts/metal_density.py --layers $(DENSITY_KIT)/tech/sg13g2.lyp \
  --rules $(DENSITY_KIT)/tech/drc/rule_decks/sg13g2_tech_default.json \
  --rules $(DENSITY_KIT)/python/sg13g2_pycell_lib/sg13g2_tech_mod.json
DENSITY_CASES = $(CHECKS_BUILD)/density

.PHONY: metal-density metal-density-bad-input

metal-density: $(LAYOUT_RESULTS)/6_final.gds
	mkdir -p $(LAYOUT_REPORTS)
	$(METAL_DENSITY) --gds $< --report $(LAYOUT_REPORTS)/6_metal_density.rpt

# The complete layout must be measured and the one without Metal3 must fail with its message.
metal-density-bad-input:
	rm -rf $(DENSITY_CASES)
	$(KLAYOUT_PYTHON) tests/cases/density/missing_metal3.py --output-dir $(DENSITY_CASES)
	$(METAL_DENSITY) --gds $(DENSITY_CASES)/complete.gds --report $(DENSITY_CASES)/complete.rpt > $(DENSITY_CASES)/complete.log
	! $(METAL_DENSITY) --gds $(DENSITY_CASES)/missing_metal3.gds --report $(DENSITY_CASES)/missing_metal3.rpt \
	  > $(DENSITY_CASES)/missing_metal3.log 2>&1
	grep -q "METAL DENSITY ERROR: no Metal3 drawing layer 30/0" $(DENSITY_CASES)/missing_metal3.log
	test ! -e $(DENSITY_CASES)/missing_metal3.rpt

# HAND-OFF VIEWS
# Every view comes from the ECO database into one folder. The GDS is the one that sign-off reads, with its
# filler cells and without metal fill, which the chip adds over the whole die. Each timing model is written in a
# session of its own, because a session with several corners gives the fast view the slow clock-to-output
# times. The SDC of each mode is the committed one as read on the final layout, written out flat with every
# corner loaded.
VIEWS_RESULTS ?= $(ECO_RESULTS)
VIEWS_WORK ?= $(BACKEND_BUILD)/views
VIEWS_OPENROAD = openroad -exit -no_splash -threads 4
VIEWS_CORNERS = slow_1p08V_125C_aged typ_1p20V_25C fast_1p32V_m40C
VIEWS_LIBS_slow_1p08V_125C_aged = $(abspath $(AGED_LIBS))
VIEWS_LIBS_typ_1p20V_25C = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                           $(foreach sram,$(SRAM_MASTERS),$(SRAM_VIEWS)/lib/$(sram)_typ_1p20V_25C.lib)
VIEWS_LIBS_fast_1p32V_m40C = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                             $(foreach sram,$(SRAM_MASTERS),$(SRAM_VIEWS)/lib/$(sram)_fast_1p32V_m55C.lib)
# The kit's extraction rules are nominal only. Sign-off takes maximum and minimum RC as the capacitance times
# 1.12 and 0.88, and the corner SPEFs say the same through their capacitance unit.
VIEWS_RC_slow_1p08V_125C_aged = 1.12
VIEWS_RC_typ_1p20V_25C = 1
VIEWS_RC_fast_1p32V_m40C = 0.88
VIEWS_ENV = VIEWS_DB=$(VIEWS_RESULTS)/6_final.odb VIEWS_WORK=$(VIEWS_WORK) VIEWS_CORNERS="$(VIEWS_CORNERS)" \
            $(foreach corner,$(VIEWS_CORNERS),VIEWS_LIBS_$(corner)="$(VIEWS_LIBS_$(corner))" \
            VIEWS_SPEF_$(corner)=$(HANDOFF_DIR)/mrx_core_$(corner).spef)
VIEWS_SOURCES = flow/views.tcl flow/views_sdc.tcl flow/views_abstract.tcl \
                constraints/mrx_core_func.sdc constraints/mrx_core_shift.sdc kit/age_liberty.py kit/check_aged.py
LAYER_MAP = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

flow-views: $(VIEWS_RESULTS)/6_final.gds kit $(VIEWS_SOURCES)
	rm -rf $(HANDOFF_DIR) $(VIEWS_WORK)
	mkdir -p $(HANDOFF_DIR)/kit $(VIEWS_WORK)
	$(foreach corner,$(VIEWS_CORNERS),sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(VIEWS_RC_$(corner)) PF/' $(VIEWS_RESULTS)/6_final.spef \
	  > $(HANDOFF_DIR)/mrx_core_$(corner).spef && grep -Fqx '*C_UNIT $(VIEWS_RC_$(corner)) PF' $(HANDOFF_DIR)/mrx_core_$(corner).spef &&) true
	$(VIEWS_ENV) VIEWS_MODE_SDC=constraints/mrx_core_func.sdc VIEWS_SDC=$(HANDOFF_DIR)/mrx_core_func.sdc \
	  VIEWS_SLEWS=$(VIEWS_WORK)/mrx_core_CORNER_slews.sdc $(VIEWS_OPENROAD) -log $(VIEWS_WORK)/sdc_func.log flow/views_sdc.tcl
	$(VIEWS_ENV) VIEWS_MODE_SDC=constraints/mrx_core_shift.sdc VIEWS_SDC=$(HANDOFF_DIR)/mrx_core_shift.sdc \
	  $(VIEWS_OPENROAD) -log $(VIEWS_WORK)/sdc_shift.log flow/views_sdc.tcl
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_ENV) VIEWS_CORNER=$(corner) VIEWS_LIBS="$(VIEWS_LIBS_$(corner))" \
	  VIEWS_SPEF=$(HANDOFF_DIR)/mrx_core_$(corner).spef VIEWS_SDC=$(HANDOFF_DIR)/mrx_core_func.sdc \
	  VIEWS_SLEWS=$(VIEWS_WORK)/mrx_core_$(corner)_slews.sdc VIEWS_LIB=$(HANDOFF_DIR)/mrx_core_$(corner).lib \
	  VIEWS_CLOCK_REPORT=$(HANDOFF_DIR)/mrx_core_$(corner)_clock.rpt \
	  $(VIEWS_OPENROAD) -log $(VIEWS_WORK)/model_$(corner).log flow/views.tcl &&) true
	$(VIEWS_ENV) VIEWS_NETLIST=$(HANDOFF_DIR)/mrx_core.v VIEWS_PG_NETLIST=$(HANDOFF_DIR)/mrx_core_pg.v \
	  VIEWS_LEF=$(HANDOFF_DIR)/mrx_core.lef $(VIEWS_OPENROAD) -log $(VIEWS_WORK)/abstract.log flow/views_abstract.tcl
	cp $(VIEWS_RESULTS)/6_final.gds $(HANDOFF_DIR)/mrx_core.gds
	cp kit/age_liberty.py kit/check_aged.py $(AGED_LIBS) $(HANDOFF_DIR)/kit/

# READ-BACK CHECKS
# The views are read back as the chip will read them. OpenSTA times the netlist, SPEF and SDC of every mode and
# corner against the sign-off run of the same database. OpenROAD places the LEF and the models in a test top
# and times the port budgets through them, against the netlist's nominal timing. KLayout compares the GDS
# with the LEF and the LEF's pins with the floorplan's edges.
VIEWS_CHECKS ?= $(BACKEND_BUILD)/views_check
VIEWS_SIGNOFF ?= build/signoff/mrx_core/timing
READBACK_LIBS_slow_1p08V_125C_aged = $(addprefix $(HANDOFF_DIR)/kit/,$(notdir $(AGED_LIBS)))
READBACK_LIBS_typ_1p20V_25C = $(VIEWS_LIBS_typ_1p20V_25C)
READBACK_LIBS_fast_1p32V_m40C = $(VIEWS_LIBS_fast_1p32V_m40C)

# One mode and corner at a time: mode, corner, the corner whose SPEF is read, and the report's name.
define readback_sta
READBACK_MODE=$(1) READBACK_CORNER=$(2) READBACK_LIBS="$(READBACK_LIBS_$(2))" READBACK_NETLIST=$(HANDOFF_DIR)/mrx_core.v \
  READBACK_SPEF=$(HANDOFF_DIR)/mrx_core_$(3).spef READBACK_SDC=$(HANDOFF_DIR)/mrx_core_$(1).sdc \
  READBACK_SIGNOFF=$(VIEWS_SIGNOFF) READBACK_REPORT=$(VIEWS_CHECKS)/$(4) sta -no_splash -threads 4 -exit scripts/readback_sta.tcl
endef

# One corner at a time: corner, LEF, model and the report's name.
define readback_macro
READBACK_CORNER=$(1) READBACK_TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  READBACK_CELL_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef READBACK_LEF=$(2) \
  READBACK_LIBS=$(firstword $(READBACK_LIBS_$(1))) READBACK_MODEL=$(3) \
  READBACK_CLOCK_REPORT=$(HANDOFF_DIR)/mrx_core_$(1)_clock.rpt READBACK_FLAT=$(VIEWS_CHECKS)/sta_func_$(1).rpt \
  READBACK_WORK=$(VIEWS_CHECKS) READBACK_REPORT=$(VIEWS_CHECKS)/$(4) $(VIEWS_OPENROAD) scripts/readback_macro.tcl
endef

READBACK_GDS = $(KLAYOUT_PYTHON) scripts/readback_gds.py --layer-map $(LAYER_MAP) --floorplan flow/floorplan.py

.PHONY: views-check views-check-bad-input

views-check:
	rm -rf $(VIEWS_CHECKS)
	mkdir -p $(VIEWS_CHECKS)
	$(foreach mode,func shift,$(foreach corner,$(VIEWS_CORNERS),\
	  $(call readback_sta,$(mode),$(corner),$(corner),sta_$(mode)_$(corner).rpt) &&)) true
	$(foreach corner,$(VIEWS_CORNERS),\
	  $(call readback_macro,$(corner),$(HANDOFF_DIR)/mrx_core.lef,$(HANDOFF_DIR)/mrx_core_$(corner).lib,macro_$(corner).rpt) &&) true
	$(READBACK_GDS) --gds $(HANDOFF_DIR)/mrx_core.gds --lef $(HANDOFF_DIR)/mrx_core.lef

# READ-BACK CHECKS ON BAD INPUT
# Each check must fail here with the message that names the planted fault: the slow corner timed with the fast
# corner's SPEF, a model with the strobe output renamed, a LEF with the strobe pin moved to the west edge, and a
# LEF with the clk_smp pin on Metal3.
# The model case reads the typical port report of views-check.
views-check-bad-input:
	rm -rf $(VIEWS_CHECKS)/bad
	mkdir -p $(VIEWS_CHECKS)/bad
	! $(call readback_sta,func,slow_1p08V_125C_aged,fast_1p32V_m40C,bad/sta.rpt) > $(VIEWS_CHECKS)/bad/sta.log 2>&1
	grep -q "READBACK STA FAIL func slow_1p08V_125C_aged: worst slack differs from the sign-off run" $(VIEWS_CHECKS)/bad/sta.log
	sed 's/pin("lo_strobe")/pin("lo_strobe_late")/' $(HANDOFF_DIR)/mrx_core_typ_1p20V_25C.lib > $(VIEWS_CHECKS)/bad/renamed.lib
	grep -q 'pin("lo_strobe_late")' $(VIEWS_CHECKS)/bad/renamed.lib
	! $(call readback_macro,typ_1p20V_25C,$(HANDOFF_DIR)/mrx_core.lef,$(VIEWS_CHECKS)/bad/renamed.lib,bad/macro.rpt) \
	  > $(VIEWS_CHECKS)/bad/macro.log 2>&1
	grep -q "READBACK MACRO FAIL typ_1p20V_25C: Liberty port lo_strobe_late is not a LEF pin" $(VIEWS_CHECKS)/bad/macro.log
	sed '/^  PIN lo_strobe$$/,/^  END lo_strobe$$/ s/RECT .*/RECT  0 700 0.2 700.72 ;/' $(HANDOFF_DIR)/mrx_core.lef \
	  > $(VIEWS_CHECKS)/bad/moved.lef
	grep -q "RECT  0 700 0.2 700.72" $(VIEWS_CHECKS)/bad/moved.lef
	! $(READBACK_GDS) --gds $(HANDOFF_DIR)/mrx_core.gds --lef $(VIEWS_CHECKS)/bad/moved.lef > $(VIEWS_CHECKS)/bad/gds.log 2>&1
	grep -q "READBACK GDS FAIL: lo_strobe: LEF pin at (0.0, 700.0) is not on the north edge" $(VIEWS_CHECKS)/bad/gds.log
	sed '/^  PIN clk_smp$$/,/^  END clk_smp$$/ s/LAYER Metal5 ;/LAYER Metal3 ;/' $(HANDOFF_DIR)/mrx_core.lef > $(VIEWS_CHECKS)/bad/clock_layer.lef
	grep -q "LAYER Metal3 ;" $(VIEWS_CHECKS)/bad/clock_layer.lef
	! $(READBACK_GDS) --gds $(HANDOFF_DIR)/mrx_core.gds --lef $(VIEWS_CHECKS)/bad/clock_layer.lef > $(VIEWS_CHECKS)/bad/clock_layer.log 2>&1
	grep -q "READBACK GDS FAIL: clk_smp: LEF pin on Metal3, expected Metal5 on the west edge" $(VIEWS_CHECKS)/bad/clock_layer.log
