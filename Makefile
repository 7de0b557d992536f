# mpc block

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8

.PHONY: all test pytest bench early model picture signoff clean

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

# Murphi models, outside CI
model:
	$(MAKE) -C model/murphi model

# landing checks
test:
	bash scripts/ci_test.sh

clean:
	rm -rf build/mpc build/signoff
