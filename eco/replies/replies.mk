REPLIES_BUILD = build/replies
REPLIES_SOURCE = $(REPLIES_BUILD)/src
REPLIES_CONFIG = signoff/mrx_core_replies.toml

.PHONY: replies-source replies-synth replies-function replies-checks

# PATCHED SOURCES
# Release 1.5 is the frozen RTL, testbench, model and tests with the over-range patches, those of release 1.4
# and then its own applied, each set in the order rtl, model, cases, tb, without fuzz. The copy is made aside and
# synchronized by content, as for the over-range ECO.
REPLIES_PATCHES = $(MENDS_PATCHES) $(wildcard $(foreach part,rtl model cases tb,eco/replies/$(part).patch))
REPLIES_PATCHED = $(REPLIES_BUILD)/source.patched
REPLIES_STAGING = $(REPLIES_BUILD)/source.new
REPLIES_LIST = $(REPLIES_BUILD)/patches.txt

$(REPLIES_LIST): FORCE
	@mkdir -p $(@D)
	@echo "$(REPLIES_PATCHES)" | cmp -s - $@ || echo "$(REPLIES_PATCHES)" > $@

$(REPLIES_PATCHED): $(OVERRANGE_INPUTS) $(REPLIES_PATCHES) $(REPLIES_LIST)
	rm -rf $(REPLIES_STAGING)
	mkdir -p $(REPLIES_STAGING)
	rsync -r --exclude __pycache__ $(OVERRANGE_FROZEN) $(REPLIES_STAGING)/
	$(foreach patch,$(REPLIES_PATCHES),patch -p1 --fuzz=0 --no-backup-if-mismatch --forward --force \
	  --directory $(REPLIES_STAGING) --input $(abspath $(patch)) &&) true
	rsync -r --checksum --delete $(REPLIES_STAGING)/ $(REPLIES_SOURCE)/
	rm -rf $(REPLIES_STAGING)
	touch $@

replies-source: $(REPLIES_PATCHED)

# PATCHED SYNTHESIS
# The patched RTL is synthesized alone with the frozen settings and kit. This netlist is the reference of the
# release 1.5 ECO and of its sign-off.
REPLIES_FLOW = $(abspath $(REPLIES_BUILD)/flow)
REPLIES_FLOW_RESULTS = $(REPLIES_FLOW)/results/ihp-sg13g2/mrx_core/base
REPLIES_FLOW_LOGS = $(REPLIES_FLOW)/logs/ihp-sg13g2/mrx_core/base
export REPLIES_SYNTH = $(REPLIES_FLOW_RESULTS)/1_2_yosys.v
REPLIES_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
             WORK_HOME=$(REPLIES_FLOW) FLOORPLAN_DIR=$(FLOORPLAN_BUILD) KIT_DIR=$(abspath $(KIT_BUILD))

replies-synth: kit $(REPLIES_PATCHED)
	$(REPLIES_ORFS) VERILOG_FILES="$(sort $(wildcard $(abspath $(REPLIES_SOURCE))/rtl/*.sv))" synth
	! grep -E "WARNING STA-[0-9]+\].*(not found|no valid|ignored)" $(REPLIES_FLOW_LOGS)/1_synth.log

$(REPLIES_SYNTH) $(REPLIES_FLOW_RESULTS)/1_synth.odb: replies-synth ;

# FUNCTION
replies-function: kit $(REPLIES_PATCHED)
	signoff run $(REPLIES_CONFIG) --only design,bench,coverage,mutants --out build/signoff/replies_function

# MODEL
replies-model-test: $(REPLIES_PATCHED)
	$(PYTHON) -m pytest -q $(REPLIES_SOURCE)/tests/test_model.py

# OWN CHECKS
# The checks of release 1.2 run again on the release 1.5 database, with the patched RTL and its clean synthesis.
# The clock report takes the utilization at the floorplan from the frozen synthesis, since the floorplan is
# that of release 1.2.
REPLIES_CHECKS = clock-report reset-report clock-trunks metal-density scan-shift four-state macro-reset-check floorplan-check \
               checks-bad-input metal-density-bad-input
REPLIES_LAYOUT = LAYOUT_VARIANT=$(REPLIES_VARIANT) LAYOUT_RESULTS=$(REPLIES_RESULTS) LAYOUT_REPORTS=$(REPLIES_REPORTS) \
               LAYOUT_NETLIST=$(REPLIES_SYNTH) LAYOUT_RTL=$(REPLIES_SOURCE)/rtl SCAN_ODB=$(REPLIES_RESULTS)/6_final.odb \
               CHECKS_BUILD=build/checks/replies

replies-checks:
	$(MAKE) -k --no-print-directory $(REPLIES_LAYOUT) replies-synth $(REPLIES_CHECKS)

# VIEWS
# The hand-off views of release 1.5 come from its database into a folder of their own, and are read back
# against its sign-off run.
REPLIES_VIEWS = VIEWS_RESULTS=$(REPLIES_RESULTS) HANDOFF_DIR=$(BACKEND_BUILD)/handoff_replies \
              VIEWS_WORK=$(BACKEND_BUILD)/views_replies VIEWS_CHECKS=$(BACKEND_BUILD)/views_check_replies \
              VIEWS_SIGNOFF=build/signoff/mrx_core_replies/timing

.PHONY: replies-model-test replies-views replies-views-check replies-views-check-bad-input

replies-views:
	$(MAKE) --no-print-directory $(REPLIES_VIEWS) flow-views

replies-views-check:
	$(MAKE) --no-print-directory $(REPLIES_VIEWS) views-check

replies-views-check-bad-input:
	$(MAKE) --no-print-directory $(REPLIES_VIEWS) views-check-bad-input
