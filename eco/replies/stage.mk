# ECO STAGE
# Release 1.5 starts from the final database of release 1.4 and runs the same two rounds: the first copies the
# changed cones in, repairs slew and capacitance on the touched nets and is routed and extracted, and the second
# repairs setup and hold on that extraction. The netlist patch and the register map are those of release 1.4.
REPLIES_VARIANT = replies
REPLIES_FIRST_VARIANT = replies_first
REPLIES_RESULTS = $(BACKEND_BUILD)/results/ihp-sg13g2/mrx_core/$(REPLIES_VARIANT)
REPLIES_REPORTS = $(BACKEND_BUILD)/reports/ihp-sg13g2/mrx_core/$(REPLIES_VARIANT)
REPLIES_FIRST_RESULTS = $(BACKEND_BUILD)/results/ihp-sg13g2/mrx_core/$(REPLIES_FIRST_VARIANT)
REPLIES_FIRST_REPORTS = $(BACKEND_BUILD)/reports/ihp-sg13g2/mrx_core/$(REPLIES_FIRST_VARIANT)
REPLIES_STAGE_SOURCES = eco/overrange/flatten.tcl eco/mends/netlist_patch.py eco/mends/merged.json eco/replies/eco.tcl \
                      eco/replies/eco_timing.tcl $(ECO_SOURCES)

.PHONY: flow-replies

# The patched synthesis keeps one register for the sign copies of each drift word, which the start keeps as
# registers of their own, as in release 1.4.
$(REPLIES_FIRST_RESULTS)/6_final.odb: $(MENDS_RESULTS)/6_final.gds $(REPLIES_SYNTH) $(REPLIES_STAGE_SOURCES)
	mkdir -p $(REPLIES_FIRST_RESULTS) $(REPLIES_FIRST_REPORTS)
	rm -f $(REPLIES_FIRST_RESULTS)/6_*
	OVERRANGE_NETLIST=$(REPLIES_SYNTH) OVERRANGE_FLAT=$(REPLIES_FIRST_RESULTS)/6_0_patched.v \
	  openroad -exit -no_splash -log $(REPLIES_FIRST_REPORTS)/6_0_flatten.log eco/overrange/flatten.tcl
	$(PYTHON) eco/mends/netlist_patch.py --start $(MENDS_RESULTS)/6_final.v --patched $(REPLIES_FIRST_RESULTS)/6_0_patched.v \
	  --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib --prefix eco_replies \
	  --merged eco/mends/merged.json --output $(REPLIES_FIRST_RESULTS)/6_0_replies_patch.json > $(REPLIES_FIRST_REPORTS)/6_0_netlist_patch.rpt
	$(BACKEND_ORFS) FLOW_VARIANT=$(REPLIES_FIRST_VARIANT) run RUN_SCRIPT=$(abspath eco/replies/eco.tcl) RUN_LOG_NAME_STEM=6_0_replies \
	  ECO_DB=$(MENDS_RESULTS)/6_final.odb ECO_SPEF=$(MENDS_RESULTS)/6_final.spef ECO_PATCH=$(REPLIES_FIRST_RESULTS)/6_0_replies_patch.json
	$(call overrange_route,$(REPLIES_FIRST_VARIANT),6_0_replies)

$(REPLIES_RESULTS)/6_final.gds: $(REPLIES_FIRST_RESULTS)/6_final.odb
	mkdir -p $(REPLIES_RESULTS) $(REPLIES_REPORTS)
	rm -f $(REPLIES_RESULTS)/6_*
	$(BACKEND_ORFS) FLOW_VARIANT=$(REPLIES_VARIANT) run RUN_SCRIPT=$(abspath eco/replies/eco_timing.tcl) RUN_LOG_NAME_STEM=6_0_replies \
	  ECO_DB=$(REPLIES_FIRST_RESULTS)/6_final.odb ECO_SPEF=$(REPLIES_FIRST_RESULTS)/6_final.spef \
	  ECO_TOUCHED=$(REPLIES_FIRST_RESULTS)/6_0_replies_touched.txt ECO_CELLS=$(REPLIES_FIRST_RESULTS)/6_0_replies_cells.txt \
	  ECO_TOUCHED_OUT=$(REPLIES_RESULTS)/6_0_replies_touched.txt
	$(call overrange_route,$(REPLIES_VARIANT),6_0_replies)
	$(BACKEND_ORFS) FLOW_VARIANT=$(REPLIES_VARIANT) do-gds

flow-replies: $(REPLIES_RESULTS)/6_final.gds
