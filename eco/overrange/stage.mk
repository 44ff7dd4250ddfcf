# ECO STAGE
# The over-range ECO starts from the release 1.2 final database. The first round copies the patched cones in,
# connects clocks, resets and scan, repairs slew and capacitance on the new nets, and is routed and extracted.
# The second round repairs setup and hold on that extraction. Each round's detailed route holds the trunks
# as the frozen flow does, and writes the fill stage of its own variant for the stock final report and GDS.
OVERRANGE_VARIANT = overrange
OVERRANGE_FIRST_VARIANT = overrange_first
OVERRANGE_RESULTS = $(BACKEND_BUILD)/results/ihp-sg13g2/mrx_core/$(OVERRANGE_VARIANT)
OVERRANGE_REPORTS = $(BACKEND_BUILD)/reports/ihp-sg13g2/mrx_core/$(OVERRANGE_VARIANT)
OVERRANGE_FIRST_RESULTS = $(BACKEND_BUILD)/results/ihp-sg13g2/mrx_core/$(OVERRANGE_FIRST_VARIANT)
OVERRANGE_FIRST_REPORTS = $(BACKEND_BUILD)/reports/ihp-sg13g2/mrx_core/$(OVERRANGE_FIRST_VARIANT)
OVERRANGE_STAGE_SOURCES = eco/overrange/flatten.tcl eco/overrange/netlist_patch.py eco/overrange/eco.tcl \
                          eco/overrange/eco_timing.tcl $(ECO_SOURCES)

.PHONY: flow-overrange

# Routing of one round: variant, and the stem of its globally routed database.
define overrange_route
	$(TRUNK_HOLD) hold --input $(BACKEND_BUILD)/results/ihp-sg13g2/mrx_core/$(1)/$(2)_grt.odb \
	  --output $(BACKEND_BUILD)/results/ihp-sg13g2/mrx_core/$(1)/$(2)_held.odb \
	  --map $(BACKEND_BUILD)/results/ihp-sg13g2/mrx_core/$(1)/$(2)_held.json
	$(BACKEND_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(abspath flow/route_signals.tcl) RUN_LOG_NAME_STEM=$(2)_route \
	  ROUTE_INPUT_DB=$(BACKEND_BUILD)/results/ihp-sg13g2/mrx_core/$(1)/$(2)_held.odb \
	  ROUTE_OUTPUT_DB=$(BACKEND_BUILD)/results/ihp-sg13g2/mrx_core/$(1)/$(2)_routed.odb \
	  ROUTE_DRC_REPORT=$(BACKEND_BUILD)/reports/ihp-sg13g2/mrx_core/$(1)/$(2)_drc.rpt
	$(TRUNK_HOLD) release --input $(BACKEND_BUILD)/results/ihp-sg13g2/mrx_core/$(1)/$(2)_routed.odb \
	  --output $(BACKEND_BUILD)/results/ihp-sg13g2/mrx_core/$(1)/$(2)_released.odb \
	  --map $(BACKEND_BUILD)/results/ihp-sg13g2/mrx_core/$(1)/$(2)_held.json
	$(BACKEND_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(abspath flow/eco_finish.tcl) RUN_LOG_NAME_STEM=$(2)_finish \
	  ECO_ROUTED_DB=$(BACKEND_BUILD)/results/ihp-sg13g2/mrx_core/$(1)/$(2)_released.odb
	cp $(BACKEND_BUILD)/results/ihp-sg13g2/mrx_core/$(1)/6_1_fill.sdc $(BACKEND_BUILD)/results/ihp-sg13g2/mrx_core/$(1)/6_final.sdc
	$(BACKEND_ORFS) FLOW_VARIANT=$(1) do-6_report
endef

$(OVERRANGE_FIRST_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.gds $(OVERRANGE_SYNTH) $(OVERRANGE_STAGE_SOURCES)
	mkdir -p $(OVERRANGE_FIRST_RESULTS) $(OVERRANGE_FIRST_REPORTS)
	rm -f $(OVERRANGE_FIRST_RESULTS)/6_*
	OVERRANGE_NETLIST=$(OVERRANGE_SYNTH) OVERRANGE_FLAT=$(OVERRANGE_FIRST_RESULTS)/6_0_patched.v \
	  openroad -exit -no_splash -log $(OVERRANGE_FIRST_REPORTS)/6_0_flatten.log eco/overrange/flatten.tcl
	$(PYTHON) eco/overrange/netlist_patch.py --start $(ECO_RESULTS)/6_final.v --patched $(OVERRANGE_FIRST_RESULTS)/6_0_patched.v \
	  --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --output $(OVERRANGE_FIRST_RESULTS)/6_0_overrange_patch.json > $(OVERRANGE_FIRST_REPORTS)/6_0_netlist_patch.rpt
	$(BACKEND_ORFS) FLOW_VARIANT=$(OVERRANGE_FIRST_VARIANT) run RUN_SCRIPT=$(abspath eco/overrange/eco.tcl) RUN_LOG_NAME_STEM=6_0_overrange \
	  ECO_DB=$(ECO_RESULTS)/6_final.odb ECO_SPEF=$(ECO_RESULTS)/6_final.spef ECO_PATCH=$(OVERRANGE_FIRST_RESULTS)/6_0_overrange_patch.json
	$(call overrange_route,$(OVERRANGE_FIRST_VARIANT),6_0_overrange)

$(OVERRANGE_RESULTS)/6_final.gds: $(OVERRANGE_FIRST_RESULTS)/6_final.odb
	mkdir -p $(OVERRANGE_RESULTS) $(OVERRANGE_REPORTS)
	rm -f $(OVERRANGE_RESULTS)/6_*
	$(BACKEND_ORFS) FLOW_VARIANT=$(OVERRANGE_VARIANT) run RUN_SCRIPT=$(abspath eco/overrange/eco_timing.tcl) RUN_LOG_NAME_STEM=6_0_overrange \
	  ECO_DB=$(OVERRANGE_FIRST_RESULTS)/6_final.odb ECO_SPEF=$(OVERRANGE_FIRST_RESULTS)/6_final.spef \
	  ECO_TOUCHED=$(OVERRANGE_FIRST_RESULTS)/6_0_overrange_touched.txt ECO_CELLS=$(OVERRANGE_FIRST_RESULTS)/6_0_overrange_cells.txt \
	  ECO_TOUCHED_OUT=$(OVERRANGE_RESULTS)/6_0_overrange_touched.txt
	$(call overrange_route,$(OVERRANGE_VARIANT),6_0_overrange)
	$(BACKEND_ORFS) FLOW_VARIANT=$(OVERRANGE_VARIANT) do-gds

flow-overrange: $(OVERRANGE_RESULTS)/6_final.gds
