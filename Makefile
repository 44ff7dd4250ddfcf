SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
SIGNOFF_CONFIG = signoff/mrx_core.toml

# SOURCE DATES
# A checkout gives every file a new date. Files whose content matches the last build get their recorded
# dates back first, so that make and the flow redo only the stages whose inputs changed.
SOURCE_DATES := $(shell $(PYTHON) scripts/restore_dates.py --record build/source_dates.json)
ifneq ($(lastword $(SOURCE_DATES)),ok)
$(error scripts/restore_dates.py failed: $(SOURCE_DATES))
endif

.PHONY: help test model-test cases function signoff picture

help:
	@echo "make test                CI: model tests, lock/design/bench/coverage/mutants, flow to global placement,"
	@echo "                         early sign-off, floorplan check, model tests and design/bench/coverage/mutants of release 1.5,"
	@echo "                         and the strict antenna check on its bad input"
	@echo "make cases               regenerate tests/cases from the reference model"
	@echo "make flow-place          flow through placement and timing repair"
	@echo "make signoff             the whole sign-off of release 1.6, with its layout built through releases 1.2 to 1.5"
	@echo "make signoff-replies     the sign-off of release 1.5 as made for release 1.5"
	@echo "make signoff-mends       the sign-off of release 1.4 as made for release 1.4"
	@echo "make signoff-overrange   the sign-off of releases 1.2 and 1.3 as made for release 1.3"
	@echo "make diodes-checks       own checks on the release 1.6 layout, the strict antenna check among them"
	@echo "make replies-source      patched copy of the release 1.5 sources in build/replies/src"
	@echo "make replies-synth       synthesis of the release 1.5 RTL"
	@echo "make replies-function    design, bench, coverage and mutants of release 1.5"
	@echo "make replies-checks      own checks on the release 1.5 layout"
	@echo "make mends-source        patched copy of the release 1.4 sources in build/mends/src"
	@echo "make mends-synth         synthesis of the release 1.4 RTL"
	@echo "make mends-function      design, bench, coverage and mutants of release 1.4"
	@echo "make mends-checks        own checks on the release 1.4 layout"

include flow/flow.mk
include mk/checks.mk
include flow/backend_targets.mk
include eco/overrange/overrange.mk
include eco/overrange/stage.mk
include eco/mends/mends.mk
include eco/mends/stage.mk
include eco/replies/replies.mk
include eco/replies/stage.mk
include eco/diodes/diodes.mk
include eco/diodes/stage.mk

# VERIFICATION
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

function: kit
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

test: model-test function ci-flow replies-model-test replies-function antenna-gds-bad-input

# LAYOUT PICTURES
# runs/placed.png is drawn from the placed database, runs/routed.png from the final GDS, runs/clock_trunks.png
# and runs/reset_tree.png from the final database's trunk and reset tree wires, runs/eco_cells.png from the
# over-range ECO's database, runs/mends_cells.png from release 1.4's, runs/replies_cells.png from release
# 1.5's and runs/diodes_cells.png from release 1.6's, and all eight are committed.
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

picture:
	$(OPENROAD_PYTHON) scripts/layout_picture.py --odb $(ORFS_RESULTS)/3_place.odb --png runs/placed.png
	$(KLAYOUT_PYTHON) scripts/gds_picture.py --gds $(ECO_RESULTS)/6_final.gds --png runs/routed.png
	$(OPENROAD_PYTHON) scripts/layout_picture.py --odb $(ECO_RESULTS)/6_final.odb --png runs/clock_trunks.png --trunks
	$(OPENROAD_PYTHON) scripts/layout_picture.py --odb $(ECO_RESULTS)/6_final.odb --png runs/reset_tree.png --resets
	$(OPENROAD_PYTHON) scripts/layout_picture.py --odb $(OVERRANGE_RESULTS)/6_final.odb --png runs/eco_cells.png \
	  --eco-start $(ECO_RESULTS)/6_final.odb
	$(OPENROAD_PYTHON) scripts/layout_picture.py --odb $(MENDS_RESULTS)/6_final.odb --png runs/mends_cells.png \
	  --eco-start $(OVERRANGE_RESULTS)/6_final.odb
	$(OPENROAD_PYTHON) scripts/layout_picture.py --odb $(REPLIES_RESULTS)/6_final.odb --png runs/replies_cells.png \
	  --eco-start $(MENDS_RESULTS)/6_final.odb
	$(OPENROAD_PYTHON) scripts/layout_picture.py --odb $(DIODES_RESULTS)/6_final.odb --png runs/diodes_cells.png \
	  --eco-start $(REPLIES_RESULTS)/6_final.odb

# SIGN-OFF
# Release 1.6 is built on the release 1.5 database, which is built on those of releases 1.4, 1.3 and 1.2, so the
# whole chain is rebuilt from the frozen flow and the four earlier ECO stages. Release 1.6 is signed off with
# its own configuration, and the project's own checks, the strict antenna check among them, run on its layout.
# Both parts run, and the target fails afterwards if either failed. A layout that fails to build stops the
# target before any sign-off, so that no earlier database is judged in its place.
signoff: $(DIODES_RESULTS)/6_final.gds kit
	rm -f build/signoff_failed
	signoff run $(DIODES_CONFIG) || echo "signoff run" >> build/signoff_failed
	$(MAKE) -k --no-print-directory diodes-checks || echo "own checks" >> build/signoff_failed
	! test -e build/signoff_failed || { echo "failed: $$(cat build/signoff_failed)"; exit 1; }

# The sign-off of release 1.5 as made at commit aab9ceb. It is not part of the release 1.6 sign-off.
.PHONY: signoff-replies

signoff-replies: $(REPLIES_RESULTS)/6_final.gds kit
	rm -f build/signoff_failed
	signoff run $(REPLIES_CONFIG) || echo "signoff run" >> build/signoff_failed
	$(MAKE) -k --no-print-directory replies-checks || echo "own checks" >> build/signoff_failed
	! test -e build/signoff_failed || { echo "failed: $$(cat build/signoff_failed)"; exit 1; }

# The sign-off of release 1.4 as made at commit 81f3b58. It is not part of the release 1.6 sign-off.
.PHONY: signoff-mends

signoff-mends: $(MENDS_RESULTS)/6_final.gds kit
	rm -f build/signoff_failed
	signoff run $(MENDS_CONFIG) || echo "signoff run" >> build/signoff_failed
	$(MAKE) -k --no-print-directory mends-checks || echo "own checks" >> build/signoff_failed
	! test -e build/signoff_failed || { echo "failed: $$(cat build/signoff_failed)"; exit 1; }

# The sign-off of release 1.3 and of its start, release 1.2, as made at commit 2f3c552. It is not part of the
# release 1.6 sign-off.
OWN_CHECKS = clock-report reset-report clock-trunks metal-density four-state scan-shift macro-reset-check checks-bad-input metal-density-bad-input

.PHONY: signoff-overrange signoff-runs signoff-release-run signoff-overrange-run

signoff-overrange: $(ECO_RESULTS)/6_final.gds kit
	rm -f build/signoff_failed
	$(MAKE) -j2 --no-print-directory -o $(ECO_RESULTS)/6_final.gds signoff-runs
	$(MAKE) -k --no-print-directory $(OWN_CHECKS) || echo "own checks" >> build/signoff_failed
	$(MAKE) -k --no-print-directory overrange-checks || echo "over-range own checks" >> build/signoff_failed
	! test -e build/signoff_failed || { echo "failed: $$(cat build/signoff_failed)"; exit 1; }

signoff-runs: signoff-release-run signoff-overrange-run

signoff-release-run:
	signoff run $(SIGNOFF_CONFIG) || echo "signoff run" >> build/signoff_failed

signoff-overrange-run:
	$(MAKE) --no-print-directory -o $(ECO_RESULTS)/6_final.gds overrange-synth flow-overrange || echo "over-range build" >> build/signoff_failed
	grep -qsx "over-range build" build/signoff_failed || \
	  signoff run $(OVERRANGE_CONFIG) || echo "over-range signoff run" >> build/signoff_failed