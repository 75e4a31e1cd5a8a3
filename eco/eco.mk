eco_default_goal := $(.DEFAULT_GOAL)

# release 3.1: simplex release (CONTROL bit 1), a metal-only change of release 3.0's layout
# rtl/ and tb/ stay at release 3.0, so that the release 3.0 database is still built from them. The patches are
# applied to copies under build/eco2.
ECO_BUILD ?= build/eco2
ECO_SOURCES := $(ECO_BUILD)/src
ECO_CONFIG := signoff/maglic_cce_eco2.toml
ECO_RTL_PATCH := eco/rtl.patch
ECO_TB_PATCH := $(wildcard eco/tb.patch)
ECO_PATCHES := $(ECO_RTL_PATCH) $(ECO_TB_PATCH)
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
ECO_RTL_FILES := $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
ECO_BENCH_FILES := $(addprefix $(ECO_SOURCES)/,$(BENCH_FILES))
ECO_NETLIST := $(ECO_BUILD)/synth/maglic_cce.v
ECO_LAYOUT := $(ECO_BUILD)/layout/maglic_cce
ECO_MEASURE := build/measure_eco2

.PHONY: eco-sources eco-synth eco-layout eco-equiv eco-equiv-bad eco-function eco-ci eco-checks eco-handoff

# patched copies
eco-sources: $(ECO_RTL_FILES) $(ECO_BENCH_FILES)
$(ECO_RTL_FILES) $(ECO_BENCH_FILES) &: $(RTL_FILES) $(BENCH_FILES) $(ECO_PATCHES)
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp --parents $(RTL_FILES) $(BENCH_FILES) $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch || exit 1; \
	done

# synthesis of the patched RTL, with the release's script and constraints
$(eval $(call content_stamp,eco_synth,$(ECO_RTL_FILES) tools/synth.tcl $(CONSTRAINTS),BANKS=$(BANKS)))

eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(STAMPS)/eco_synth.sha256
	@mkdir -p $(dir $@)
	$(call synthesize,$@,$(ECO_BUILD)/synth/reports,$(BANKS),$(ECO_RTL_FILES)) > $(ECO_BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/synth/synth.log; exit 1; }
	$(call synthesis_summary,$(ECO_BUILD)/synth/synth.log)

# the start: release 3.0's routed layout, rebuilt by the flow from the working tree and held to the sums of
# release 3.0's release note, so that the ECO and the mask list start from the released layout
ECO_START_SUMS := 72bc643bde22b96b1dc4d37f49bcb668d1dbd89bd06876d908db0a54e1746056 $(ROUTED).def \
  308c49b9d480c17474a062d8b73c2e39b5ba2831534299ce748ea3c93263955e $(ROUTED).gds
ECO_START := $(ECO_BUILD)/layout/start.ok

$(ECO_START): $(ROUTED).def $(ROUTED).gds
	@mkdir -p $(dir $@)
	printf '%s  %s\n' $(ECO_START_SUMS) | sha256sum --check --strict \
	  || { echo "FAIL: the routed layout is not release 3.0's, so the ECO does not start"; exit 1; }
	touch $@

# the patch: pins moved onto nets of the routed layout, then only the nets that changed are routed
$(eval $(call content_stamp,eco_patch,$(ROUTED).def eco/patch.txt flow/spare_patch.tcl))

$(ECO_BUILD)/layout/patched.def $(ECO_BUILD)/layout/nets.txt &: $(STAMPS)/eco_patch.sha256 $(ECO_START)
	PATCH_START=$(ROUTED).def PATCH_FILE=eco/patch.txt PATCH_NETS=$(ECO_BUILD)/layout/nets.txt \
	  PATCH_DEF=$(ECO_BUILD)/layout/patched.def $(call layout,flow/spare_patch.tcl) > $(ECO_BUILD)/layout/patch.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/layout/patch.log; exit 1; }
	grep -E '^patch: [0-9]+ pins moved' $(ECO_BUILD)/layout/patch.log

# the ECO layout: the routed DEF as the route stage wrote it, its database, its GDS and its netlist
$(eval $(call content_stamp,eco_layout,$(ECO_BUILD)/layout/routed.def flow/eco_database.tcl))
$(eval $(call content_stamp,eco_gds,$(ECO_LAYOUT).def flow/merge_gds.py))

eco-layout: $(ECO_LAYOUT).odb $(ECO_LAYOUT).gds $(ECO_LAYOUT).v
$(ECO_LAYOUT).def $(ECO_LAYOUT).odb &: $(STAMPS)/eco_layout.sha256
	cp $(ECO_BUILD)/layout/routed.def $(ECO_LAYOUT).def
	ECO_DEF=$(ECO_LAYOUT).def ECO_ODB=$(ECO_LAYOUT).odb $(call layout,flow/eco_database.tcl) \
	  > $(ECO_BUILD)/layout/database.log 2>&1 || { tail -20 $(ECO_BUILD)/layout/database.log; exit 1; }

$(ECO_LAYOUT).gds: $(STAMPS)/eco_gds.sha256
	MERGE_DEF=$(ECO_LAYOUT).def MERGE_GDS=$@ QT_QPA_PLATFORM=offscreen klayout -zz -r flow/merge_gds.py \
	  > $(ECO_BUILD)/layout/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/layout/gds.log; exit 1; }

$(ECO_LAYOUT).v: $(ECO_LAYOUT).def
	LAYOUT_DEF=$< LAYOUT_NETLIST=$@ openroad -no_splash -exit scripts/layout_netlist.tcl > $(ECO_BUILD)/layout/netlist.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/layout/netlist.log; exit 1; }

# hand-off views of the ECO layout, with the release's scripts, one corner or mode a session
ECO_HANDOFF ?= build/handoff_eco2
ECO_VIEW_ENV := $(LAYOUT_ENV) HANDOFF_LAYOUT=$(ECO_LAYOUT) HANDOFF_SPEF=$(ECO_LAYOUT).spef
$(eval $(call content_stamp,eco_spef,$(ECO_LAYOUT).def flow/extract.tcl))
$(eval $(call content_stamp,eco_handoff,$(ECO_LAYOUT).odb $(ECO_LAYOUT).gds $(ECO_LAYOUT).spef $(FLOW_SCRIPTS) \
  $(HANDOFF_SCRIPTS) $(CONSTRAINTS) $(PLACED)))

$(ECO_LAYOUT).spef: $(STAMPS)/eco_spef.sha256
	EXTRACT_DEF=$(ECO_LAYOUT).def EXTRACT_SPEF=$@ openroad -no_splash -exit flow/extract.tcl \
	  > $(ECO_BUILD)/layout/extract.log 2>&1 || { rm -f $@; tail -20 $(ECO_BUILD)/layout/extract.log; exit 1; }

eco-handoff: $(ECO_HANDOFF)/views.done
$(ECO_HANDOFF)/views.done: $(STAMPS)/eco_handoff.sha256
	rm -rf $(ECO_HANDOFF)
	mkdir -p $(ECO_HANDOFF)/reports
	$(ECO_VIEW_ENV) HANDOFF=$(ECO_HANDOFF) $(call layout,flow/handoff.tcl) > $(ECO_HANDOFF)/reports/handoff.log 2>&1 \
	  || { tail -20 $(ECO_HANDOFF)/reports/handoff.log; exit 1; }
	for corner in ss tt ff; do \
	  $(ECO_VIEW_ENV) VIEW_CORNER=$$(echo $$corner | tr a-z A-Z) VIEW_MODE=func VIEW_KIND=lib \
	    VIEW_FILE=$(ECO_HANDOFF)/maglic_cce_$$corner.lib $(call layout,flow/view.tcl) \
	    > $(ECO_HANDOFF)/reports/lib_$$corner.log 2>&1 || { tail -20 $(ECO_HANDOFF)/reports/lib_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	  $(ECO_VIEW_ENV) VIEW_CORNER=SS VIEW_MODE=$$mode VIEW_KIND=sdc VIEW_FILE=$(ECO_HANDOFF)/maglic_cce_$$mode.sdc \
	    $(call layout,flow/view.tcl) > $(ECO_HANDOFF)/reports/sdc_$$mode.log 2>&1 \
	    || { tail -20 $(ECO_HANDOFF)/reports/sdc_$$mode.log; exit 1; }; \
	done
	for corner in SS TT FF; do \
	  $(ECO_VIEW_ENV) VIEW_CORNER=$$corner VIEW_FILE=$(ECO_HANDOFF)/reports/arrivals_$$corner.tsv \
	    SIGNOFF_PARASITICS=build/signoff/maglic_cce_eco2/parasitics $(call layout,flow/clock_arrivals.tcl) \
	    > $(ECO_HANDOFF)/reports/arrivals_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_HANDOFF)/reports/arrivals_$$corner.log; exit 1; }; \
	done
	python3 flow/skew_report.py --arrivals $(ECO_HANDOFF)/reports --database $(ECO_LAYOUT).odb \
	  --out $(ECO_HANDOFF)/skew_schedule.rpt
	python3 flow/hold_report.py --instances $(ECO_HANDOFF)/reports/instances.tsv --build $(FLOW_BUILD) \
	  --database $(ECO_LAYOUT).odb --out $(ECO_HANDOFF)/hold_buffers.rpt $(hold_repair_log)
	for suffix in odb def gds spef; do cp $(ECO_LAYOUT).$$suffix $(ECO_HANDOFF)/maglic_cce.$$suffix; done
	cp $(FLOW_BUILD)/place/scan_chains.txt $(ECO_HANDOFF)/scan_chains.txt
	touch $@
	ls -l $(ECO_HANDOFF)

# the project's own proof of a layout netlist against the patched RTL, with the spare flop paired to its register
ECO_EQUIV_LAYOUT ?= $(ECO_LAYOUT).def
eco-equiv:
	$(MAKE) equiv EQUIV_LAYOUT=$(ECO_EQUIV_LAYOUT) EQUIV_DIR=build/measure/equiv_eco2 EQUIV_PAIRS=eco/pairs.txt \
	  NETLIST=$(ECO_NETLIST) RTL_FILES="$(ECO_RTL_FILES)"

# the same proof must fail on a patch that stores the complement of simplex in the spare flop
ECO_COMPLEMENT := $(ECO_BUILD)/equiv_bad/complement
eco-equiv-bad: $(ECO_START)
	@mkdir -p $(dir $(ECO_COMPLEMENT))
	PATCH_START=$(ROUTED).def PATCH_FILE=tests/cases/eco2_complement_patch.txt PATCH_NETS=$(ECO_COMPLEMENT).nets \
	  PATCH_DEF=$(ECO_COMPLEMENT).def $(call layout,flow/spare_patch.tcl) > $(ECO_COMPLEMENT).log 2>&1 \
	  || { tail -20 $(ECO_COMPLEMENT).log; exit 1; }
	if $(MAKE) eco-equiv ECO_EQUIV_LAYOUT=$(ECO_COMPLEMENT).def > $(ECO_COMPLEMENT).equiv.log 2>&1; then \
	  echo "FAIL: the proof passed a spare flop that stores the complement"; exit 1; fi
	grep -m1 '^equivalence: FAIL' $(ECO_COMPLEMENT).equiv.log
	@echo "the proof fails on the complement patch, as expected"

# the sign-off's function groups on release 3.1's patched copies
eco-function: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/eco2_function

# what CI runs of release 3.1: its tests, the ECO layout on the rebuilt release 3.0 layout, the router's and the
# spare checks on it, and the proofs
eco-ci: eco-function simplex simplex-verilator simplex-release simplex-mutants simplex-mutants-bad eco-synth \
  eco-layout eco-equiv eco-equiv-bad eco-clock-caps
	$(MAKE) simplex-gates
	$(MAKE) simplex-gates SIMPLEX_NETLIST=$(ECO_LAYOUT).v
	$(MAKE) check-spares MEASURE_LAYOUT=$(ECO_LAYOUT).def MEASURE_DIR=$(ECO_MEASURE)

# the project's own checks of release 3.1, on the ECO layout as it stands
ECO_FOUR_STATE := --replace rtl/cce_regs.sv=$(ECO_SOURCES)/rtl/cce_regs.sv \
  --replace rtl/cce_release_gate.sv=$(ECO_SOURCES)/rtl/cce_release_gate.sv \
  --replace rtl/maglic_cce.sv=$(ECO_SOURCES)/rtl/maglic_cce.sv

eco-checks: eco-sources
	status=0; \
	$(MAKE) -k measure scan-flush check-spares MEASURE_LAYOUT=$(ECO_LAYOUT).def MEASURE_DIR=$(ECO_MEASURE) \
	  MEASURE_SIGNOFF=build/signoff/maglic_cce_eco2 || status=1; \
	$(MAKE) four-state MEASURE_DIR=$(ECO_MEASURE) NETLIST=$(ECO_LAYOUT).v FOUR_STATE_ARGS="$(ECO_FOUR_STATE)" || status=1; \
	$(MAKE) -k eco-equiv eco-masks eco-clock-caps || status=1; \
	$(MAKE) simplex-gates SIMPLEX_NETLIST=$(ECO_LAYOUT).v || status=1; \
	exit $$status

include eco/masks.mk
include eco/route.mk
include eco/tests.mk

.DEFAULT_GOAL := $(eco_default_goal)
