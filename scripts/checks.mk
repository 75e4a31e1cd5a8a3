MEASURE_DIR ?= build/measure
MEASURE_LAYOUT ?= $(if $(ROUTED),$(ROUTED).def,$(FLOW_BUILD)/route/maglic_cce.def)
MEASURE_SIGNOFF ?= build/signoff/maglic_cce
LAYOUT_NETLIST_FILE := $(MEASURE_DIR)/layout/maglic_cce.v
SCAN_CHAINS ?= $(FLOW_BUILD)/place/scan_chains.txt

include tools/equiv.mk

# the checks read the layout as it stands and build none of it, so that a missing file fails them
.PHONY: measure scan-flush four-state equiv check-spares check-spares-case

# clock tree, skew schedule, hold buffers, SLVT and utilization of the routed layout
measure:
	python3 scripts/measure_layout.py --layout $(MEASURE_LAYOUT) --floorplan $(FLOW_BUILD)/floorplan/floorplan.def \
	  --signoff $(MEASURE_SIGNOFF) --out $(MEASURE_DIR)

# scan shift through every chain of the routed layout's netlist
scan-flush:
	@mkdir -p $(MEASURE_DIR)/layout
	LAYOUT_DEF=$(MEASURE_LAYOUT) LAYOUT_NETLIST=$(LAYOUT_NETLIST_FILE) openroad -no_splash -exit scripts/layout_netlist.tcl \
	  > $(MEASURE_DIR)/layout/netlist.log 2>&1 || { tail -20 $(MEASURE_DIR)/layout/netlist.log; exit 1; }
	python3 scripts/scan_flush.py --simulate '$(call simulate,{files},{top},{seed})' --netlist $(LAYOUT_NETLIST_FILE) \
	  --chains $(SCAN_CHAINS) --out $(MEASURE_DIR)/scan

# resets from an unknown start, on the RTL and on the synthesized netlist
four-state:
	status=0; \
	python3 scripts/four_state_reset.py --simulate '$(call simulate,{files},{top},{seed})' --out $(MEASURE_DIR)/four_state \
	  $(FOUR_STATE_ARGS) || status=1; \
	python3 scripts/four_state_reset.py --simulate '$(call simulate,{files},{top},{seed})' --netlist $(NETLIST) \
	  --out $(MEASURE_DIR)/four_state || status=1; \
	exit $$status

# the layout's netlist against the RTL
equiv:
	$(prove_layout)

# spare-cell islands of the layout: cells, ties, chain pins and the distance from every cell
check-spares:
	python3 scripts/check_spares.py --layout $(MEASURE_LAYOUT) --out $(MEASURE_DIR)/spares

# the same check must fail on a layout with untied spare inputs and a cell too far from the island, on one with a
# spare that is only PLACED and on one with an input on another island's tie cell, each on its own fault alone, and
# must pass the layout that the last two were changed from
check-spares-case:
	@mkdir -p $(MEASURE_DIR)/spares_case
	if python3 scripts/check_spares.py --layout tests/cases/spares_untied.def --out $(MEASURE_DIR)/spares_case \
	  > $(MEASURE_DIR)/spares_case/check.log 2>&1; then \
	  echo "FAIL: the spare check passed tests/cases/spares_untied.def"; exit 1; fi
	grep '^FAIL spare_ties: 2 spare inputs without a tie cell: spare_000_flop/D, spare_000_nand0/B$$' \
	  $(MEASURE_DIR)/spares_case/check.log
	grep '^FAIL spare_distance: nand2: 2 unused, farthest cell [0-9.]* um away (u_gate), limit 30$$' \
	  $(MEASURE_DIR)/spares_case/check.log
	grep '^PASS spare_chain:' $(MEASURE_DIR)/spares_case/check.log
	! grep '^FAIL' $(MEASURE_DIR)/spares_case/check.log | grep -v '^FAIL spare_\(ties\|distance\):'
	@echo "the spare check fails on tests/cases/spares_untied.def, as expected"
	@mkdir -p $(MEASURE_DIR)/spares_good
	python3 scripts/check_spares.py --layout tests/cases/spares_good.def --out $(MEASURE_DIR)/spares_good \
	  > $(MEASURE_DIR)/spares_good/check.log 2>&1 || { cat $(MEASURE_DIR)/spares_good/check.log; exit 1; }
	@mkdir -p $(MEASURE_DIR)/spares_placed
	if python3 scripts/check_spares.py --layout tests/cases/spares_placed.def --out $(MEASURE_DIR)/spares_placed \
	  > $(MEASURE_DIR)/spares_placed/check.log 2>&1; then \
	  echo "FAIL: the spare check passed tests/cases/spares_placed.def"; exit 1; fi
	grep '^FAIL spare_fixed: 1 of 26 spares not FIXED: spare_001_xor PLACED$$' $(MEASURE_DIR)/spares_placed/check.log
	! grep '^FAIL' $(MEASURE_DIR)/spares_placed/check.log | grep -v '^FAIL spare_fixed:'
	@echo "the spare check fails on tests/cases/spares_placed.def, as expected"
	@mkdir -p $(MEASURE_DIR)/spares_foreign_tie
	if python3 scripts/check_spares.py --layout tests/cases/spares_foreign_tie.def --out $(MEASURE_DIR)/spares_foreign_tie \
	  > $(MEASURE_DIR)/spares_foreign_tie/check.log 2>&1; then \
	  echo "FAIL: the spare check passed tests/cases/spares_foreign_tie.def"; exit 1; fi
	grep '^FAIL spare_own_ties: 2 spare inputs on another island.s tie cell: spare_001_nand0/A on spare_000_tiehi/H, spare_001_nand0/B on spare_000_tiehi/H$$' \
	  $(MEASURE_DIR)/spares_foreign_tie/check.log
	! grep '^FAIL' $(MEASURE_DIR)/spares_foreign_tie/check.log | grep -v '^FAIL spare_own_ties:'
	@echo "the spare check fails on tests/cases/spares_foreign_tie.def, as expected"
