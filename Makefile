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
	@echo "                         early sign-off, floorplan check, design/bench/coverage/mutants of the over-range ECO"
	@echo "make cases               regenerate tests/cases from the reference model"
	@echo "make flow-place          flow through placement and timing repair"
	@echo "make signoff             the whole sign-off of release 1.2 and of the over-range ECO"
	@echo "make overrange-source    patched copy of the sources in build/overrange/src"
	@echo "make overrange-synth     synthesis of the patched RTL"
	@echo "make overrange-function  design, bench, coverage and mutants of the over-range ECO"
	@echo "make overrange-checks    own checks on the over-range layout"

include flow/flow.mk
include mk/checks.mk
include flow/backend_targets.mk
include eco/overrange/overrange.mk
include eco/overrange/stage.mk

# VERIFICATION
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

function: kit
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

test: model-test function ci-flow overrange-function

# LAYOUT PICTURES
# runs/placed.png is drawn from the placed database, runs/routed.png from the final GDS, runs/clock_trunks.png
# and runs/reset_tree.png from the final database's trunk and reset tree wires, and runs/eco_cells.png from the
# over-range ECO's database, and all five are committed.
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

picture:
	$(OPENROAD_PYTHON) scripts/layout_picture.py --odb $(ORFS_RESULTS)/3_place.odb --png runs/placed.png
	$(KLAYOUT_PYTHON) scripts/gds_picture.py --gds $(ECO_RESULTS)/6_final.gds --png runs/routed.png
	$(OPENROAD_PYTHON) scripts/layout_picture.py --odb $(ECO_RESULTS)/6_final.odb --png runs/clock_trunks.png --trunks
	$(OPENROAD_PYTHON) scripts/layout_picture.py --odb $(ECO_RESULTS)/6_final.odb --png runs/reset_tree.png --resets
	$(OPENROAD_PYTHON) scripts/layout_picture.py --odb $(OVERRANGE_RESULTS)/6_final.odb --png runs/eco_cells.png \
	  --eco-start $(ECO_RESULTS)/6_final.odb

# SIGN-OFF
# The whole sign-off of release 1.2 reads the ECO stage's database, and the over-range ECO is built on that
# database and signed off with its own configuration. The release 1.2 run only reads its layout, so it runs
# beside the over-range build and run. The project's own checks follow on both layouts. Every part runs, and
# the target fails afterwards if any part failed. The over-range configuration is not run on a layout that
# failed to build, so that no earlier database is judged in its place.
OWN_CHECKS = clock-report reset-report clock-trunks metal-density four-state scan-shift macro-reset-check checks-bad-input metal-density-bad-input

.PHONY: signoff-runs signoff-release-run signoff-overrange-run

signoff: $(ECO_RESULTS)/6_final.gds kit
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
