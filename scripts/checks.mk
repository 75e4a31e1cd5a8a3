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

# spare-cell islands of the layout: cells, ties, chain pins, spares in use and the distance from every cell
check-spares:
	python3 scripts/check_spares.py --layout $(MEASURE_LAYOUT) --out $(MEASURE_DIR)/spares

# the same check must fail on a layout with untied spare inputs and a cell too far from the island, on one with a
# spare that is only PLACED, on one with an input on another island's tie cell and on one with a spare flop whose D
# is taken but whose QN feeds only the chain, each on its own fault alone, and must pass the layout that these were
# changed from and one with a spare flop and two spare gates in use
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
	@mkdir -p $(MEASURE_DIR)/spares_used_flop
	python3 scripts/check_spares.py --layout tests/cases/spares_used_flop.def --out $(MEASURE_DIR)/spares_used_flop \
	  > $(MEASURE_DIR)/spares_used_flop/check.log 2>&1 || { cat $(MEASURE_DIR)/spares_used_flop/check.log; exit 1; }
	grep '^PASS spare_cells: .*; 3 in use (flop 1, nand2 1, nor2 1) in 1 island (spare_000)$$' \
	  $(MEASURE_DIR)/spares_used_flop/check.log
	grep '^PASS spare_distance: flop: 1 unused, farthest cell 56.2 um away (u_flop0), limit 30, met with the 1 in use counted' \
	  $(MEASURE_DIR)/spares_used_flop/check.log
	grep '^flop reach lost around spare_000_flop (8.8, 2.3): 2 cells ' $(MEASURE_DIR)/spares_used_flop/check.log
	@echo "the spare check passes tests/cases/spares_used_flop.def with its flop in use, as expected"
	@mkdir -p $(MEASURE_DIR)/spares_half_used_flop
	if python3 scripts/check_spares.py --layout tests/cases/spares_half_used_flop.def --out $(MEASURE_DIR)/spares_half_used_flop \
	  > $(MEASURE_DIR)/spares_half_used_flop/check.log 2>&1; then \
	  echo "FAIL: the spare check passed tests/cases/spares_half_used_flop.def"; exit 1; fi
	grep '^FAIL spare_flop_use: 1 spare flops half in use: spare_000_flop/D from spare_000_nor1/Y while QN reaches its next scan input alone$$' \
	  $(MEASURE_DIR)/spares_half_used_flop/check.log
	! grep '^FAIL' $(MEASURE_DIR)/spares_half_used_flop/check.log | grep -v '^FAIL spare_flop_use:'
	@echo "the spare check fails on tests/cases/spares_half_used_flop.def, as expected"
