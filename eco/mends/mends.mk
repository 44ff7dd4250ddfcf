MENDS_BUILD = build/mends
MENDS_SOURCE = $(MENDS_BUILD)/src
MENDS_CONFIG = signoff/mrx_core_mends.toml

.PHONY: mends-source mends-synth mends-function mends-checks

# PATCHED SOURCES
# Release 1.4 is the frozen RTL, testbench, model and tests with the over-range patches and then its own
# patches applied, each set in the order rtl, model, cases, tb, without fuzz. The copy is made aside and
# synchronized by content, as for the over-range ECO.
MENDS_PATCHES = $(OVERRANGE_PATCHES) $(wildcard $(foreach part,rtl model cases tb,eco/mends/$(part).patch))
MENDS_PATCHED = $(MENDS_BUILD)/source.patched
MENDS_STAGING = $(MENDS_BUILD)/source.new
MENDS_LIST = $(MENDS_BUILD)/patches.txt

$(MENDS_LIST): FORCE
	@mkdir -p $(@D)
	@echo "$(MENDS_PATCHES)" | cmp -s - $@ || echo "$(MENDS_PATCHES)" > $@

$(MENDS_PATCHED): $(OVERRANGE_INPUTS) $(MENDS_PATCHES) $(MENDS_LIST)
	rm -rf $(MENDS_STAGING)
	mkdir -p $(MENDS_STAGING)
	rsync -r --exclude __pycache__ $(OVERRANGE_FROZEN) $(MENDS_STAGING)/
	$(foreach patch,$(MENDS_PATCHES),patch -p1 --fuzz=0 --no-backup-if-mismatch --forward --force \
	  --directory $(MENDS_STAGING) --input $(abspath $(patch)) &&) true
	rsync -r --checksum --delete $(MENDS_STAGING)/ $(MENDS_SOURCE)/
	rm -rf $(MENDS_STAGING)
	touch $@

mends-source: $(MENDS_PATCHED)

# PATCHED SYNTHESIS
# The patched RTL is synthesized alone with the frozen settings and kit. This netlist is the reference of the
# release 1.4 ECO and of its sign-off.
MENDS_FLOW = $(abspath $(MENDS_BUILD)/flow)
MENDS_FLOW_RESULTS = $(MENDS_FLOW)/results/ihp-sg13g2/mrx_core/base
MENDS_FLOW_LOGS = $(MENDS_FLOW)/logs/ihp-sg13g2/mrx_core/base
export MENDS_SYNTH = $(MENDS_FLOW_RESULTS)/1_2_yosys.v
MENDS_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
             WORK_HOME=$(MENDS_FLOW) FLOORPLAN_DIR=$(FLOORPLAN_BUILD) KIT_DIR=$(abspath $(KIT_BUILD))

mends-synth: kit $(MENDS_PATCHED)
	$(MENDS_ORFS) VERILOG_FILES="$(sort $(wildcard $(abspath $(MENDS_SOURCE))/rtl/*.sv))" synth
	! grep -E "WARNING STA-[0-9]+\].*(not found|no valid|ignored)" $(MENDS_FLOW_LOGS)/1_synth.log

$(MENDS_SYNTH) $(MENDS_FLOW_RESULTS)/1_synth.odb: mends-synth ;

# FUNCTION
mends-function: kit $(MENDS_PATCHED)
	signoff run $(MENDS_CONFIG) --only design,bench,coverage,mutants --out build/signoff/mends_function

# MODEL
mends-model-test: $(MENDS_PATCHED)
	$(PYTHON) -m pytest -q $(MENDS_SOURCE)/tests/test_model.py

# OWN CHECKS
# The checks of release 1.2 run again on the release 1.4 database, with the patched RTL and its clean synthesis.
# The clock report takes the utilization at the floorplan from the frozen synthesis, since the floorplan is
# that of release 1.2.
MENDS_CHECKS = clock-report reset-report clock-trunks metal-density scan-shift four-state macro-reset-check floorplan-check \
               checks-bad-input metal-density-bad-input
MENDS_LAYOUT = LAYOUT_VARIANT=$(MENDS_VARIANT) LAYOUT_RESULTS=$(MENDS_RESULTS) LAYOUT_REPORTS=$(MENDS_REPORTS) \
               LAYOUT_NETLIST=$(MENDS_SYNTH) LAYOUT_RTL=$(MENDS_SOURCE)/rtl SCAN_ODB=$(MENDS_RESULTS)/6_final.odb \
               CHECKS_BUILD=build/checks/mends

mends-checks:
	$(MAKE) -k --no-print-directory $(MENDS_LAYOUT) mends-synth $(MENDS_CHECKS)

# VIEWS
# The hand-off views of release 1.4 come from its database into a folder of their own, and are read back
# against its sign-off run.
MENDS_VIEWS = VIEWS_RESULTS=$(MENDS_RESULTS) HANDOFF_DIR=$(BACKEND_BUILD)/handoff_mends \
              VIEWS_WORK=$(BACKEND_BUILD)/views_mends VIEWS_CHECKS=$(BACKEND_BUILD)/views_check_mends \
              VIEWS_SIGNOFF=build/signoff/mrx_core_mends/timing

.PHONY: mends-model-test mends-views mends-views-check mends-views-check-bad-input

mends-views:
	$(MAKE) --no-print-directory $(MENDS_VIEWS) flow-views

mends-views-check:
	$(MAKE) --no-print-directory $(MENDS_VIEWS) views-check

mends-views-check-bad-input:
	$(MAKE) --no-print-directory $(MENDS_VIEWS) views-check-bad-input
