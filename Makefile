SHELL := /bin/bash
CONFIG := signoff/maglic_cce.toml
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include eco/eco.mk
-include model/model.mk

.PHONY: all ci test-model function early-check model signoff signoff-1.0 eco-checks clean

all: gds handoff eco-gds

# what CI runs on every landing
# release 1.1's function checks run on the patched copies, its ECO stage on the routed database that CI builds,
# and the ECO layout's netlist is proved against the patched RTL beside the release 1.0 proof
ci: test-model function eco-function eco-bench-release place early-check check-floorplan flow-ci \
  check-spares-case check-spares check-abstract-case check-abstract equiv eco-ci eco-equiv

test-model:
	python3 -m pytest -q model

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

early-check: $(FLOW_BUILD)/place/placed.def
	signoff run $(CONFIG) --early $(FLOW_BUILD)/place/placed.def -j $(SIGNOFF_JOBS) --out build/signoff/early

eco-function: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/eco1_function

# release 1.1: the release 1.0 database, the ECO on it, and the sign-off of the ECO layout
signoff: gds eco-gds
	status=0; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k eco-checks || status=1; \
	exit $$status

# the project's own checks on the ECO layout
eco-checks:
	status=0; \
	$(MAKE) -k measure scan-flush MEASURE_LAYOUT=$(ECO_LAYOUT).def MEASURE_DIR=build/measure_eco1 \
	  MEASURE_SIGNOFF=build/signoff/maglic_cce_eco1 || status=1; \
	$(MAKE) four-state NETLIST=$(ECO_NETLIST) MEASURE_DIR=build/measure_eco1 \
	  FOUR_STATE_ARGS=--replace=rtl/cce_bank.sv=$(ECO_SOURCES)/rtl/cce_bank.sv || status=1; \
	$(MAKE) eco-equiv || status=1; \
	exit $$status

# release 1.0 on its own build
signoff-1.0: gds
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k measure scan-flush four-state equiv || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff build/model
