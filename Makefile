# mpc block

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8

.PHONY: all test pytest bench early model signoff clean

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

# Murphi models, outside CI
model:
	$(MAKE) -C model/murphi model

# landing checks
test:
	bash scripts/ci_test.sh

clean:
	rm -rf build/mpc build/signoff
