eco_default_goal := $(.DEFAULT_GOAL)

# release 1.1: host writes to dirty lines no longer wait on the write-back buffer
# the frozen RTL and testbench are copied under build/ and patched there, so that the release 1.0 database is
# still built from rtl/ and tb/ as they stand
ECO_BUILD ?= build/eco1
ECO_SOURCES := $(ECO_BUILD)/src
ECO_CONFIG := signoff/maglic_cce_eco1.toml
ECO_PATCHES := eco/rtl.patch eco/tb.patch
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
ECO_RTL_FILES := $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
ECO_BENCH_FILES := $(addprefix $(ECO_SOURCES)/,$(BENCH_FILES))
ECO_NETLIST := $(ECO_BUILD)/synth/maglic_cce.v
ECO_LAYOUT := $(ECO_BUILD)/layout/maglic_cce

.PHONY: eco-sources eco-synth eco-layout eco-gds eco-ci eco-equiv eco-bench-release eco-handoff eco-except

# patched copies
eco-sources: $(ECO_RTL_FILES) $(ECO_BENCH_FILES)
$(ECO_RTL_FILES) $(ECO_BENCH_FILES) &: $(RTL_FILES) $(BENCH_FILES) $(ECO_PATCHES)
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp --parents $(RTL_FILES) $(BENCH_FILES) $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch || exit 1; \
	done

# the directed run of the patched testbench against the release 1.0 RTL, which must fail on the hold-back of
# writes to dirty lines
ECO_BENCH_RELEASE := $(ECO_BUILD)/bench_release
eco-bench-release: $(ECO_BENCH_FILES)
	@mkdir -p $(ECO_BENCH_RELEASE)
	models=$$(python3 -c 'import sys; sys.path.insert(0, "scripts"); import cell_models; print(cell_models.build("build/measure/cells"))') \
	  || exit 1; \
	{ echo "--timescale 1ns/1ps"; echo "-v $$models"; for file in $(ECO_BENCH_FILES) $(RTL_FILES); do echo $$file; done; } \
	  > $(ECO_BENCH_RELEASE)/files.f
	$(call simulate_random,$(ECO_BENCH_RELEASE)/files.f,maglic_cce_tb,1,maglic_cce) +test=hotline +period_ns=0.7407 \
	  > $(ECO_BENCH_RELEASE)/hotline.log 2>&1 || true
	grep -m1 'BENCH FAIL hotline .* writes to dirty lines of bank 0 were held back' $(ECO_BENCH_RELEASE)/hotline.log \
	  || { tail -5 $(ECO_BENCH_RELEASE)/hotline.log; echo "FAIL: the directed run passed the release 1.0 RTL"; exit 1; }
	@echo "the directed run fails on the release 1.0 RTL, as expected"

# synthesis of the patched RTL, with the release's script and constraints
$(eval $(call content_stamp,eco_synth,$(ECO_RTL_FILES) tools/synth.tcl $(CONSTRAINTS),BANKS=$(BANKS)))

eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(STAMPS)/eco_synth.sha256
	@mkdir -p $(dir $@)
	$(call synthesize,$@,$(ECO_BUILD)/synth/reports,$(BANKS),$(ECO_RTL_FILES)) > $(ECO_BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/synth/synth.log; exit 1; }
	$(call synthesis_summary,$(ECO_BUILD)/synth/synth.log)

# the patch: the release layout's netlist against the patched netlist, in the input cones of the registers
# whose next value changed
ECO_PATCH := $(ECO_BUILD)/patch
$(eval $(call content_stamp,eco_netlist,$(ROUTED).def scripts/layout_netlist.tcl))
$(eval $(call content_stamp,eco_patch,$(ECO_PATCH)/layout.v $(ECO_NETLIST) flow/eco_patch.py))
$(eval $(call content_stamp,eco_layout,$(ECO_PATCH)/patch.tcl $(ROUTED).odb $(FLOW_SCRIPTS) flow/clocks.tcl \
  flow/functional_eco.tcl flow/skew_schedule.csv $(CONSTRAINTS)))
$(eval $(call content_stamp,eco_gds,$(ECO_LAYOUT).def flow/merge_gds.py))

$(ECO_PATCH)/layout.v: $(STAMPS)/eco_netlist.sha256
	@mkdir -p $(ECO_PATCH)
	LAYOUT_DEF=$(ROUTED).def LAYOUT_NETLIST=$@ $(call layout,scripts/layout_netlist.tcl) > $(ECO_PATCH)/layout.log 2>&1 \
	  || { tail -20 $(ECO_PATCH)/layout.log; exit 1; }

$(ECO_PATCH)/patch.tcl: $(STAMPS)/eco_patch.sha256
	python3 flow/eco_patch.py --layout $(ECO_PATCH)/layout.v --patched $(ECO_NETLIST) \
	  --liberty $(EQUIV_CELLS) $(EQUIV_MACROS) --tcl $@ --report $(ECO_PATCH)/patch.rpt > $(ECO_PATCH)/patch.log 2>&1 \
	  || { rm -f $@; tail -20 $(ECO_PATCH)/patch.log; exit 1; }
	grep -E '^(endpoints|cells added|cells removed):' $(ECO_PATCH)/patch.rpt

# the patch on the release 1.0 routed database, with legalization of the new cells alone, incremental routing
# of the nets that changed, fill and supply connections
eco-layout: $(ECO_LAYOUT).odb
$(ECO_LAYOUT).odb $(ECO_LAYOUT).def &: $(STAMPS)/eco_layout.sha256
	@mkdir -p $(ECO_BUILD)/layout
	$(LAYOUT_ENV) ECO_BUILD=$(ECO_BUILD) ECO_PATCH=$(ECO_PATCH)/patch.tcl $(call layout,flow/functional_eco.tcl) \
	  > $(ECO_BUILD)/layout/eco.log 2>&1 || { tail -20 $(ECO_BUILD)/layout/eco.log; exit 1; }
	cat $(ECO_BUILD)/layout/reports/summary.txt $(ECO_BUILD)/layout/reports/cells.rpt

eco-gds: $(ECO_LAYOUT).gds runs/maglic_cce_eco1.png
$(ECO_LAYOUT).gds: $(STAMPS)/eco_gds.sha256
	MERGE_DEF=$(ECO_LAYOUT).def MERGE_GDS=$@ QT_QPA_PLATFORM=offscreen klayout -zz -r flow/merge_gds.py \
	  > $(ECO_BUILD)/layout/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/layout/gds.log; exit 1; }

# the picture of the ECO's cells on the layout, committed with the records
ECO_MACRO_LEFS := $(foreach master,fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeregfile_128x64, \
  $(FLOW_HOME)/platforms/asap7/lef/$(master).lef)
$(eval $(call content_stamp,eco_image,$(ECO_LAYOUT).def $(ROUTED).def flow/eco_figure.py))
runs/maglic_cce_eco1.png: $(STAMPS)/eco_image.sha256
	python3 flow/eco_figure.py --start $(ROUTED).def --eco $(ECO_LAYOUT).def --moved $(ECO_BUILD)/layout/reports/moved.txt \
	  --lef $(ECO_MACRO_LEFS) --png $@

# what CI runs: the stage on the routed database it builds, with the router's checks on the result
eco-ci: $(ECO_LAYOUT).odb
	python3 flow/check_routed.py --reports $(ECO_BUILD) --stage layout --pending signoff/pending

# the ECO layout against the patched RTL
eco-equiv: $(ECO_LAYOUT).def
	$(MAKE) equiv EQUIV_LAYOUT=$(ECO_LAYOUT).def EQUIV_DIR=build/measure/equiv_eco1 NETLIST=$(ECO_NETLIST) \
	  RTL_FILES="$(ECO_RTL_FILES)"

# the frozen table's except list, from the ECO stage's reports
eco-except: $(ECO_LAYOUT).odb
	python3 scripts/eco_except.py --config $(ECO_CONFIG) --removed $(ECO_BUILD)/layout/reports/removed.txt \
	  --moved $(ECO_BUILD)/layout/reports/moved.txt

# hand-off views of the ECO layout, with the release's scripts, one corner or mode a session
ECO_HANDOFF ?= build/handoff_eco1
ECO_VIEW_ENV := $(LAYOUT_ENV) HANDOFF_LAYOUT=$(ECO_LAYOUT) HANDOFF_SPEF=$(ECO_LAYOUT).spef
$(eval $(call content_stamp,eco_handoff,$(ECO_LAYOUT).odb $(ECO_LAYOUT).gds $(ECO_LAYOUT).spef $(FLOW_SCRIPTS) \
  $(HANDOFF_SCRIPTS) $(CONSTRAINTS) $(PLACED)))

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
	    SIGNOFF_PARASITICS=build/signoff/maglic_cce_eco1/parasitics $(call layout,flow/clock_arrivals.tcl) \
	    > $(ECO_HANDOFF)/reports/arrivals_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_HANDOFF)/reports/arrivals_$$corner.log; exit 1; }; \
	done
	python3 flow/skew_report.py --arrivals $(ECO_HANDOFF)/reports --database $(ECO_LAYOUT).odb \
	  --out $(ECO_HANDOFF)/skew_schedule.rpt
	python3 flow/hold_report.py --instances $(ECO_HANDOFF)/reports/instances.tsv --build $(FLOW_BUILD) \
	  --database $(ECO_LAYOUT).odb --functional-eco $(ECO_BUILD)/layout/eco.log --out $(ECO_HANDOFF)/hold_buffers.rpt \
	  $(hold_repair_log)
	for suffix in odb def gds spef; do cp $(ECO_LAYOUT).$$suffix $(ECO_HANDOFF)/maglic_cce.$$suffix; done
	cp $(FLOW_BUILD)/place/scan_chains.txt $(ECO_HANDOFF)/scan_chains.txt
	touch $@
	ls -l $(ECO_HANDOFF)

.DEFAULT_GOAL := $(eco_default_goal)
