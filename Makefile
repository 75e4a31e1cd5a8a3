SHELL := /bin/bash
CONFIG := signoff/maglic_cce.toml
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include tests/tests.mk
include tests/mends.mk
-include model/model.mk

.PHONY: all ci test-model function early-check model signoff clean

all: gds handoff

# what CI runs on every landing
ci: test-model function lookup-release lookup-mutants mend-tests clock-gate-shift ring-burst register-reset gated-mutants release-gate-proof release-gate-proof-bad place early-check check-floorplan \
  flow-ci clock-gate-race check-spares-case check-spares check-abstract-case check-abstract equiv

test-model:
	python3 -m pytest -q model

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

early-check: $(FLOW_BUILD)/place/placed.def
	signoff run $(CONFIG) --early $(FLOW_BUILD)/place/placed.def -j $(SIGNOFF_JOBS) --out build/signoff/early

# the whole sign-off, then the project's own checks on the same build
signoff: gds
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k measure scan-flush four-state equiv || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff build/model
