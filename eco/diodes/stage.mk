# ECO STAGE
# Release 1.6 starts from the final database of release 1.5 and adds antenna diodes at the SRAMs in one round:
# the diodes are placed beside their pins with every start cell locked, the nets that gained one are routed
# again with the clock trunks held as in the frozen flow, and the result is filled and extracted. The RTL and
# the reference netlist are those of release 1.5.
DIODES_VARIANT = diodes
DIODES_RESULTS = $(BACKEND_BUILD)/results/ihp-sg13g2/mrx_core/$(DIODES_VARIANT)
DIODES_REPORTS = $(BACKEND_BUILD)/reports/ihp-sg13g2/mrx_core/$(DIODES_VARIANT)
DIODES_STAGE_SOURCES = eco/diodes/eco.tcl $(ECO_SOURCES)

.PHONY: flow-diodes

$(DIODES_RESULTS)/6_final.gds: $(REPLIES_RESULTS)/6_final.gds $(DIODES_STAGE_SOURCES)
	mkdir -p $(DIODES_RESULTS) $(DIODES_REPORTS)
	rm -f $(DIODES_RESULTS)/6_*
	$(BACKEND_ORFS) FLOW_VARIANT=$(DIODES_VARIANT) run RUN_SCRIPT=$(abspath eco/diodes/eco.tcl) RUN_LOG_NAME_STEM=6_0_diodes \
	  ECO_DB=$(REPLIES_RESULTS)/6_final.odb ECO_SPEF=$(REPLIES_RESULTS)/6_final.spef ECO_STEM=6_0_diodes
	$(call overrange_route,$(DIODES_VARIANT),6_0_diodes)
	$(BACKEND_ORFS) FLOW_VARIANT=$(DIODES_VARIANT) do-gds

flow-diodes: $(DIODES_RESULTS)/6_final.gds
