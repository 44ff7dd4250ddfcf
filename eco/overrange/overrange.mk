OVERRANGE_BUILD = build/overrange
OVERRANGE_SOURCE = $(OVERRANGE_BUILD)/src
OVERRANGE_CONFIG = signoff/mrx_core_overrange.toml

.PHONY: overrange-source overrange-synth overrange-function overrange-checks

# PATCHED SOURCES
# The frozen RTL, testbench, model and tests are copied and the patches applied in the order rtl, model, cases,
# tb. Patch asks nothing and takes no fuzz, so a hunk that no longer fits fails the build. The copy is made
# aside and synchronized by content, so that an unchanged file keeps its date and a testbench change alone
# does not start a new synthesis.
OVERRANGE_FROZEN = rtl tb model tests
OVERRANGE_PATCHES = $(wildcard $(foreach part,rtl model cases tb,eco/overrange/$(part).patch))
OVERRANGE_INPUTS = $(shell find $(OVERRANGE_FROZEN) -type f -not -path '*/__pycache__/*')
OVERRANGE_PATCHED = $(OVERRANGE_BUILD)/source.patched
OVERRANGE_STAGING = $(OVERRANGE_BUILD)/source.new

# A patch that is added or dropped changes this list and so its date.
OVERRANGE_LIST = $(OVERRANGE_BUILD)/patches.txt

$(OVERRANGE_LIST): FORCE
	@mkdir -p $(@D)
	@echo "$(OVERRANGE_PATCHES)" | cmp -s - $@ || echo "$(OVERRANGE_PATCHES)" > $@

$(OVERRANGE_PATCHED): $(OVERRANGE_INPUTS) $(OVERRANGE_PATCHES) $(OVERRANGE_LIST)
	rm -rf $(OVERRANGE_STAGING)
	mkdir -p $(OVERRANGE_STAGING)
	rsync -r --exclude __pycache__ $(OVERRANGE_FROZEN) $(OVERRANGE_STAGING)/
	$(foreach patch,$(OVERRANGE_PATCHES),patch -p1 --fuzz=0 --no-backup-if-mismatch --forward --force \
	  --directory $(OVERRANGE_STAGING) --input $(abspath $(patch)) &&) true
	rsync -r --checksum --delete $(OVERRANGE_STAGING)/ $(OVERRANGE_SOURCE)/
	rm -rf $(OVERRANGE_STAGING)
	touch $@

overrange-source: $(OVERRANGE_PATCHED)

.PHONY: FORCE
FORCE:

# PATCHED SYNTHESIS
# The patched RTL is synthesized alone, with the frozen settings and kit, in a work folder of its own. This
# netlist is the reference of the ECO and of its sign-off.
OVERRANGE_FLOW = $(abspath $(OVERRANGE_BUILD)/flow)
OVERRANGE_FLOW_RESULTS = $(OVERRANGE_FLOW)/results/ihp-sg13g2/mrx_core/base
OVERRANGE_FLOW_LOGS = $(OVERRANGE_FLOW)/logs/ihp-sg13g2/mrx_core/base
export OVERRANGE_SYNTH = $(OVERRANGE_FLOW_RESULTS)/1_2_yosys.v
OVERRANGE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
                 WORK_HOME=$(OVERRANGE_FLOW) FLOORPLAN_DIR=$(FLOORPLAN_BUILD) KIT_DIR=$(abspath $(KIT_BUILD))

overrange-synth: kit $(OVERRANGE_PATCHED)
	$(OVERRANGE_ORFS) VERILOG_FILES="$(sort $(wildcard $(abspath $(OVERRANGE_SOURCE))/rtl/*.sv))" synth
	! grep -E "WARNING STA-[0-9]+\].*(not found|no valid|ignored)" $(OVERRANGE_FLOW_LOGS)/1_synth.log

$(OVERRANGE_SYNTH) $(OVERRANGE_FLOW_RESULTS)/1_synth.odb: overrange-synth ;

# FUNCTION
overrange-function: kit $(OVERRANGE_PATCHED)
	signoff run $(OVERRANGE_CONFIG) --only design,bench,coverage,mutants --out build/signoff/overrange_function

# OWN CHECKS
# The checks of release 1.2 run again on the ECO's database, with the patched RTL and its clean synthesis.
# The clock report still takes the utilization at the floorplan from the frozen synthesis, because the ECO
# keeps the floorplan of release 1.2.
OVERRANGE_CHECKS = clock-report reset-report clock-trunks metal-density scan-shift four-state macro-reset-check floorplan-check \
                   overrange-inventory overrange-inventory-bad-input
OVERRANGE_LAYOUT = LAYOUT_VARIANT=$(OVERRANGE_VARIANT) LAYOUT_RESULTS=$(OVERRANGE_RESULTS) LAYOUT_REPORTS=$(OVERRANGE_REPORTS) \
                   LAYOUT_NETLIST=$(OVERRANGE_SYNTH) LAYOUT_RTL=$(OVERRANGE_SOURCE)/rtl SCAN_ODB=$(OVERRANGE_RESULTS)/6_final.odb \
                   CHECKS_BUILD=build/checks/overrange

overrange-checks:
	$(MAKE) -k --no-print-directory $(OVERRANGE_LAYOUT) overrange-synth $(OVERRANGE_CHECKS)

# VIEWS
# The hand-off views of release 1.3 come from the ECO's database into a folder of their own, and are read
# back against the ECO's sign-off run.
OVERRANGE_VIEWS = VIEWS_RESULTS=$(OVERRANGE_RESULTS) HANDOFF_DIR=$(BACKEND_BUILD)/handoff_overrange \
                  VIEWS_WORK=$(BACKEND_BUILD)/views_overrange VIEWS_CHECKS=$(BACKEND_BUILD)/views_check_overrange \
                  VIEWS_SIGNOFF=build/signoff/mrx_core_overrange/timing

.PHONY: overrange-views overrange-views-check overrange-views-check-bad-input

overrange-views:
	$(MAKE) --no-print-directory $(OVERRANGE_VIEWS) flow-views

overrange-views-check:
	$(MAKE) --no-print-directory $(OVERRANGE_VIEWS) views-check

overrange-views-check-bad-input:
	$(MAKE) --no-print-directory $(OVERRANGE_VIEWS) views-check-bad-input

# CLOCK LOAD INVENTORY
# The finals and cluster nets within reach of the new registers' siblings, with their loads, read from the
# start database. The bad input is a sibling pattern that matches no register, which must fail.
.PHONY: overrange-inventory overrange-inventory-bad-input

overrange-inventory: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(OVERRANGE_REPORTS)
	INVENTORY_DB=$(ECO_RESULTS)/6_final.odb INVENTORY_REPORT=$(OVERRANGE_REPORTS)/6_clock_inventory.rpt \
	  openroad -exit -no_splash -threads 4 scripts/eco_clock_inventory.tcl

overrange-inventory-bad-input:
	mkdir -p $(CHECKS_BUILD)
	! INVENTORY_DB=$(ECO_RESULTS)/6_final.odb INVENTORY_REPORT=$(abspath $(CHECKS_BUILD))/clock_inventory_bad.rpt \
	  INVENTORY_SEQUENCER='{{u_sequencer/lock_lots$$*} 4}' \
	  openroad -exit -no_splash -threads 4 scripts/eco_clock_inventory.tcl > $(CHECKS_BUILD)/clock_inventory_bad.log 2>&1
	grep -q 'INVENTORY FAIL sequencer pattern u_sequencer/lock_lots\$$\* matches no register' $(CHECKS_BUILD)/clock_inventory_bad.log
