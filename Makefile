# mpc block

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8

.PHONY: all test pytest bench early model formal picture picture-routed signoff signoff-full signoff-narrow narrow-final own-checks clean

all: place

# flow stages
include flow/flow.mk

# reference model tests
pytest:
	$(PYTHON) -m pytest -q model

# bench, design and mutants by sign-off
bench:
	signoff run signoff/mpc.toml --only lock,design,bench --out build/signoff/bench

# constraints and taps on the placed database
early: build/mpc/place_global.odb
	signoff run signoff/mpc.toml --early build/mpc/place_global.odb --out build/signoff/early

# placement picture for the README
picture: build/mpc/place.odb
	PICTURE_ODB=build/mpc/place.odb PICTURE_BOXES=build/mpc/reports/place_boxes.csv openroad -no_init -no_splash -exit flow/picture.tcl
	$(PYTHON) scripts/layout_picture.py build/mpc/reports/place_boxes.csv doc/images/mpc_place.png

# routed picture for the README
picture-routed: build/mpc/final.gds
	$(PYTHON_EXE) scripts/routed_picture.py build/mpc/final.gds doc/images/mpc_routed.png

# Murphi models, outside CI
model:
	$(MAKE) -C model/murphi model

# proofs of the surviving mutants, outside CI
formal:
	$(PYTHON) scripts/prove_survivors.py

# whole sign-off from a clean checkout: for each outline the flow to GDS, the
# sign-off command and the project's own checks on the final layout and
# netlist, then the pins of the two outlines compared. The two outlines are
# built side by side (a make of two jobs), the full one with THREADS and the
# reduced one with NARROW_THREADS, 14 of the machine's 15 cores; routing
# repeats only at a fixed count, so the counts are part of the result. Each
# outline's verdict is kept in build/signoff/status, so that one failing
# outline neither stops the other nor the pin comparison.
NARROW_THREADS ?= 6
SIGNOFF_CORES ?= 8
STATUS_DIR := build/signoff/status
signoff:
	@mkdir -p $(STATUS_DIR); rm -f $(STATUS_DIR)/*
	-@$(MAKE) --no-print-directory -j2 signoff-full signoff-narrow
	@status=0; \
	for outline in full narrow; do \
	  verdict=$$(cat $(STATUS_DIR)/$$outline 2>/dev/null || echo missing); \
	  echo "signoff: $$outline outline exit $$verdict"; \
	  [ "$$verdict" = 0 ] || status=1; \
	done; \
	$(PYTHON) scripts/compare_pins.py build/mpc/final.def build/mpc_narrow/final.def || status=1; \
	exit $$status

# sign-off of the full outline alone
signoff-full: build/mpc/final.gds
	@mkdir -p $(STATUS_DIR); status=0; \
	signoff run signoff/mpc.toml -j $(SIGNOFF_CORES) --out build/signoff/mpc --record || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	echo $$status > $(STATUS_DIR)/full; \
	exit $$status

# sign-off of the reduced outline alone
# The build folder is given, because this make exports its own to the next.
# The frozen check reads the full outline's final database.
NARROW := OUTLINE=narrow BUILD_DIR=build/mpc_narrow
NARROW_RUN := $(NARROW) THREADS=$(NARROW_THREADS) ROUTE_THREADS=$(NARROW_THREADS) ECO_THREADS=$(NARROW_THREADS)
narrow-final: build/mpc/synth.v
	$(MAKE) --no-print-directory $(NARROW_RUN) final
signoff-narrow: narrow-final build/mpc/final.gds
	@mkdir -p $(STATUS_DIR); status=0; \
	signoff run signoff/mpc_narrow.toml -j $(SIGNOFF_CORES) --out build/signoff/mpc_narrow --record || status=1; \
	$(MAKE) --no-print-directory $(NARROW) own-checks || status=1; \
	echo $$status > $(STATUS_DIR)/narrow; \
	exit $$status

# own checks, each run even when an earlier one fails
CHECK_DIR := $(if $(filter full,$(OUTLINE)),build/checks,build/checks/$(OUTLINE))
OWN_CHECKS := \
  "$(PYTHON) scripts/check_floorplan.py --outline $(OUTLINE) $(BUILD_DIR)/final.def" \
  "$(PYTHON) scripts/check_clocks.py $(BUILD_DIR)/reports/final_clock_spread.txt" \
  "$(PYTHON) scripts/scan_shift.py $(BUILD_DIR)/final.v --work $(CHECK_DIR)/scan_shift" \
  "$(PYTHON) scripts/reset_xcheck.py $(BUILD_DIR)/final.v --work $(CHECK_DIR)/reset_xcheck"

own-checks: $(BUILD_DIR)/final.gds
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "own-checks: $$check"; \
	  eval $$check || { echo "own-checks: FAIL $$check"; failed=$$((failed + 1)); }; \
	done; \
	echo "own-checks: $$failed failed"; \
	exit $$failed

# landing checks
test:
	bash scripts/ci_test.sh

clean:
	rm -rf build/mpc build/mpc_narrow build/signoff
