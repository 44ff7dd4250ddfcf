DIODES_CONFIG = signoff/mrx_core_diodes.toml

.PHONY: diodes-checks diodes-views diodes-views-check diodes-views-check-bad-input

# OWN CHECKS
# The checks of release 1.5 run again on the release 1.6 database, with the release 1.5 RTL and its clean
# synthesis, and the strict antenna check reads its GDS. The strict check's bad input runs first.
DIODES_CHECKS = $(REPLIES_CHECKS) antenna-gds-bad-input antenna-gds
DIODES_LAYOUT = LAYOUT_VARIANT=$(DIODES_VARIANT) LAYOUT_RESULTS=$(DIODES_RESULTS) LAYOUT_REPORTS=$(DIODES_REPORTS) \
              LAYOUT_NETLIST=$(REPLIES_SYNTH) LAYOUT_RTL=$(REPLIES_SOURCE)/rtl SCAN_ODB=$(DIODES_RESULTS)/6_final.odb \
              CHECKS_BUILD=build/checks/diodes

diodes-checks:
	$(MAKE) -k --no-print-directory $(DIODES_LAYOUT) replies-synth $(DIODES_CHECKS)

# VIEWS
# The hand-off views of release 1.6 come from its database into a folder of their own, and are read back
# against its sign-off run.
DIODES_VIEWS = VIEWS_RESULTS=$(DIODES_RESULTS) HANDOFF_DIR=$(BACKEND_BUILD)/handoff_diodes \
             VIEWS_WORK=$(BACKEND_BUILD)/views_diodes VIEWS_CHECKS=$(BACKEND_BUILD)/views_check_diodes \
             VIEWS_SIGNOFF=build/signoff/mrx_core_diodes/timing

diodes-views:
	$(MAKE) --no-print-directory $(DIODES_VIEWS) flow-views

diodes-views-check:
	$(MAKE) --no-print-directory $(DIODES_VIEWS) views-check

diodes-views-check-bad-input:
	$(MAKE) --no-print-directory $(DIODES_VIEWS) views-check-bad-input
