# ECO STAGE
# Release 1.4 starts from the final database of release 1.3 and runs the same two rounds as the over-range ECO:
# the first copies the changed cones in, drives the changed reset tree at its root, repairs slew and
# capacitance on the touched nets and is routed and extracted, and the second repairs setup and hold on that
# extraction.
MENDS_VARIANT = mends
MENDS_FIRST_VARIANT = mends_first
MENDS_RESULTS = $(BACKEND_BUILD)/results/ihp-sg13g2/mrx_core/$(MENDS_VARIANT)
MENDS_REPORTS = $(BACKEND_BUILD)/reports/ihp-sg13g2/mrx_core/$(MENDS_VARIANT)
MENDS_FIRST_RESULTS = $(BACKEND_BUILD)/results/ihp-sg13g2/mrx_core/$(MENDS_FIRST_VARIANT)
MENDS_FIRST_REPORTS = $(BACKEND_BUILD)/reports/ihp-sg13g2/mrx_core/$(MENDS_FIRST_VARIANT)
MENDS_STAGE_SOURCES = eco/overrange/flatten.tcl eco/mends/netlist_patch.py eco/mends/merged.json eco/mends/eco.tcl \
                      eco/mends/eco_timing.tcl $(ECO_SOURCES)

.PHONY: flow-mends

# The patched synthesis keeps one register for the eight sign copies of each drift word, which the start
# keeps as registers of their own. They stay, with the sign as their data.
$(MENDS_FIRST_RESULTS)/6_final.odb: $(OVERRANGE_RESULTS)/6_final.gds $(MENDS_SYNTH) $(MENDS_STAGE_SOURCES)
	mkdir -p $(MENDS_FIRST_RESULTS) $(MENDS_FIRST_REPORTS)
	rm -f $(MENDS_FIRST_RESULTS)/6_*
	OVERRANGE_NETLIST=$(MENDS_SYNTH) OVERRANGE_FLAT=$(MENDS_FIRST_RESULTS)/6_0_patched.v \
	  openroad -exit -no_splash -log $(MENDS_FIRST_REPORTS)/6_0_flatten.log eco/overrange/flatten.tcl
	$(PYTHON) eco/mends/netlist_patch.py --start $(OVERRANGE_RESULTS)/6_final.v --patched $(MENDS_FIRST_RESULTS)/6_0_patched.v \
	  --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib --prefix eco_mends \
	  --merged eco/mends/merged.json --output $(MENDS_FIRST_RESULTS)/6_0_mends_patch.json > $(MENDS_FIRST_REPORTS)/6_0_netlist_patch.rpt
	$(BACKEND_ORFS) FLOW_VARIANT=$(MENDS_FIRST_VARIANT) run RUN_SCRIPT=$(abspath eco/mends/eco.tcl) RUN_LOG_NAME_STEM=6_0_mends \
	  ECO_DB=$(OVERRANGE_RESULTS)/6_final.odb ECO_SPEF=$(OVERRANGE_RESULTS)/6_final.spef ECO_PATCH=$(MENDS_FIRST_RESULTS)/6_0_mends_patch.json
	$(call overrange_route,$(MENDS_FIRST_VARIANT),6_0_mends)

$(MENDS_RESULTS)/6_final.gds: $(MENDS_FIRST_RESULTS)/6_final.odb
	mkdir -p $(MENDS_RESULTS) $(MENDS_REPORTS)
	rm -f $(MENDS_RESULTS)/6_*
	$(BACKEND_ORFS) FLOW_VARIANT=$(MENDS_VARIANT) run RUN_SCRIPT=$(abspath eco/mends/eco_timing.tcl) RUN_LOG_NAME_STEM=6_0_mends \
	  ECO_DB=$(MENDS_FIRST_RESULTS)/6_final.odb ECO_SPEF=$(MENDS_FIRST_RESULTS)/6_final.spef \
	  ECO_TOUCHED=$(MENDS_FIRST_RESULTS)/6_0_mends_touched.txt ECO_CELLS=$(MENDS_FIRST_RESULTS)/6_0_mends_cells.txt \
	  ECO_TOUCHED_OUT=$(MENDS_RESULTS)/6_0_mends_touched.txt
	$(call overrange_route,$(MENDS_VARIANT),6_0_mends)
	$(BACKEND_ORFS) FLOW_VARIANT=$(MENDS_VARIANT) do-gds

flow-mends: $(MENDS_RESULTS)/6_final.gds
