flow_default_goal := $(.DEFAULT_GOAL)

FLOW_BUILD ?= build/flow
BANKS ?= 2
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

NETLIST := $(FLOW_BUILD)/synth/maglic_cce.v
FLOORPLAN := $(FLOW_BUILD)/floorplan/spares.odb
PLACED := $(FLOW_BUILD)/place/placed.odb
ROUTED := $(FLOW_BUILD)/eco/maglic_cce
HANDOFF ?= build/handoff
STAMPS := $(FLOW_BUILD)/stamps
LAYOUT_ENV := FLOW_BUILD=$(FLOW_BUILD) NETLIST=$(NETLIST) TIMING_SETTINGS=$(timing_settings)
FLOW_SCRIPTS := flow/open.tcl
CONSTRAINTS := $(wildcard constraints/*.sdc)

.PHONY: synth floorplan place cts global-route route macro-arrivals eco gds handoff flow-ci early check-floorplan flow-stamps-force

# content stamps
# each stamp holds the sha256 of a stage's inputs and is rewritten only when that sum changes, so a stage runs
# again when the content of its inputs changes and never for a date alone

define content_stamp
$(STAMPS)/$(1).sha256: $(2) flow-stamps-force
	@mkdir -p $$(dir $$@)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content_stamp,synth,$(RTL_FILES) tools/synth.tcl $(CONSTRAINTS),BANKS=$(BANKS)))
$(eval $(call content_stamp,floorplan,$(NETLIST) $(FLOW_SCRIPTS) flow/floorplan.tcl $(CONSTRAINTS)))
$(eval $(call content_stamp,power,$(FLOW_BUILD)/floorplan/floorplan.odb $(FLOW_SCRIPTS) flow/power.tcl))
$(eval $(call content_stamp,scan_swap,$(FLOW_BUILD)/floorplan/power.odb $(FLOW_SCRIPTS) flow/scan_swap.tcl))
$(eval $(call content_stamp,spare_cells,$(FLOW_BUILD)/floorplan/scan.odb $(FLOW_SCRIPTS) flow/spare_cells.tcl))
$(eval $(call content_stamp,global_place,$(FLOORPLAN) $(FLOW_SCRIPTS) flow/global_place.tcl $(CONSTRAINTS)))
$(eval $(call content_stamp,scan_stitch,$(FLOW_BUILD)/place/global.odb $(FLOW_SCRIPTS) flow/scan_stitch.tcl))
$(eval $(call content_stamp,place,$(FLOW_BUILD)/place/stitched.odb $(FLOW_SCRIPTS) flow/clocks.tcl flow/place.tcl $(CONSTRAINTS)))
$(eval $(call content_stamp,cts,$(PLACED) $(FLOW_SCRIPTS) flow/clocks.tcl flow/cts.tcl flow/skew_schedule.csv $(CONSTRAINTS)))
$(eval $(call content_stamp,global_route,$(FLOW_BUILD)/cts/cts.odb $(FLOW_SCRIPTS) flow/clocks.tcl flow/global_route.tcl $(CONSTRAINTS)))
$(eval $(call content_stamp,route,$(FLOW_BUILD)/route/global.odb $(FLOW_SCRIPTS) flow/route.tcl $(CONSTRAINTS)))
$(eval $(call content_stamp,macro_arrivals,$(FLOW_BUILD)/route/maglic_cce.odb scripts/measure_layout.py \
  scripts/measure_layout.tcl flow/skew_schedule.csv $(CONSTRAINTS)))
$(eval $(call content_stamp,eco,$(FLOW_BUILD)/route/maglic_cce.odb $(FLOW_BUILD)/route/schedule/skew_schedule.rpt \
  $(FLOW_SCRIPTS) \
  flow/clocks.tcl flow/eco.tcl flow/extract.tcl $(timing_settings) flow/skew_schedule.csv $(CONSTRAINTS)))
$(eval $(call content_stamp,gds,$(ROUTED).def flow/merge_gds.py))
$(eval $(call content_stamp,image,$(FLOW_BUILD)/place/placed.def flow/image.tcl))
$(eval $(call content_stamp,image_routed,$(ROUTED).def flow/image.tcl))
HANDOFF_SCRIPTS := flow/handoff.tcl flow/one_corner.tcl flow/view.tcl flow/clock_arrivals.tcl flow/skew_report.py \
  flow/hold_report.py flow/skew_schedule.csv $(timing_settings)
$(eval $(call content_stamp,handoff,$(ROUTED).odb $(ROUTED).gds $(FLOW_BUILD)/eco/final.spef $(FLOW_SCRIPTS) \
  $(HANDOFF_SCRIPTS) $(CONSTRAINTS)))

flow-stamps-force:

# synthesis
synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth.sha256
	@mkdir -p $(dir $@)
	$(call synthesize,$@,$(FLOW_BUILD)/synth/reports,$(BANKS),$(RTL_FILES)) > $(FLOW_BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/synth/synth.log; exit 1; }
	$(call synthesis_summary,$(FLOW_BUILD)/synth/synth.log)

# floorplan, power grid, scan swap and spare cells
floorplan: $(FLOORPLAN)
$(FLOW_BUILD)/floorplan/floorplan.odb: $(STAMPS)/floorplan.sha256
	@mkdir -p $(dir $@)
	$(LAYOUT_ENV) $(call layout,flow/floorplan.tcl) > $(FLOW_BUILD)/floorplan/floorplan.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/floorplan/floorplan.log; exit 1; }
	grep -E '^(outline|utilization):' $(FLOW_BUILD)/floorplan/floorplan.log
$(FLOW_BUILD)/floorplan/power.odb: $(STAMPS)/power.sha256
	$(LAYOUT_ENV) $(call layout,flow/power.tcl) > $(FLOW_BUILD)/floorplan/power.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/floorplan/power.log; exit 1; }
$(FLOW_BUILD)/floorplan/scan.odb: $(STAMPS)/scan_swap.sha256
	$(LAYOUT_ENV) $(call layout,flow/scan_swap.tcl) > $(FLOW_BUILD)/floorplan/scan.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/floorplan/scan.log; exit 1; }
	grep -E '^scan:' $(FLOW_BUILD)/floorplan/scan.log
$(FLOORPLAN): $(STAMPS)/spare_cells.sha256
	$(LAYOUT_ENV) $(call layout,flow/spare_cells.tcl) > $(FLOW_BUILD)/floorplan/spares.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/floorplan/spares.log; exit 1; }
	grep -E '^spares:' $(FLOW_BUILD)/floorplan/spares.log

# global placement, scan stitching and placement with repair
place: $(PLACED) runs/maglic_cce_placed.png
$(FLOW_BUILD)/place/global.odb: $(STAMPS)/global_place.sha256
	@mkdir -p $(dir $@)
	$(LAYOUT_ENV) $(call layout,flow/global_place.tcl) > $(FLOW_BUILD)/place/global.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/place/global.log; exit 1; }
$(FLOW_BUILD)/place/stitched.odb: $(STAMPS)/scan_stitch.sha256
	$(LAYOUT_ENV) $(call layout,flow/scan_stitch.tcl) > $(FLOW_BUILD)/place/stitch.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/place/stitch.log; exit 1; }
	grep -E '^scan:' $(FLOW_BUILD)/place/stitch.log
$(PLACED) $(FLOW_BUILD)/place/placed.def: $(STAMPS)/place.sha256
	$(LAYOUT_ENV) $(call layout,flow/place.tcl) > $(FLOW_BUILD)/place/place.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/place/place.log; exit 1; }
	cat $(FLOW_BUILD)/place/reports/slack.rpt

# clock tree with the macro skew schedule, and repair
cts: $(FLOW_BUILD)/cts/cts.odb
$(FLOW_BUILD)/cts/cts.odb: $(STAMPS)/cts.sha256
	@mkdir -p $(dir $@)
	$(LAYOUT_ENV) $(call layout,flow/cts.tcl) > $(FLOW_BUILD)/cts/cts.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/cts/cts.log; exit 1; }
	cat $(FLOW_BUILD)/cts/reports/insertion.rpt $(FLOW_BUILD)/cts/reports/cells.rpt $(FLOW_BUILD)/cts/reports/slack.rpt

# global routing with repair, judged before the detailed route
global-route: $(FLOW_BUILD)/route/global.odb
$(FLOW_BUILD)/route/global.odb: $(STAMPS)/global_route.sha256
	@mkdir -p $(dir $@)
	$(LAYOUT_ENV) $(call layout,flow/global_route.tcl) > $(FLOW_BUILD)/route/global.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/route/global.log; exit 1; }
	cat $(FLOW_BUILD)/route/reports/global_repaired_slack.rpt $(FLOW_BUILD)/route/reports/cells.rpt \
	  $(FLOW_BUILD)/route/reports/clock/insertion.rpt

# detailed routing and fill
route: $(FLOW_BUILD)/route/maglic_cce.odb
$(FLOW_BUILD)/route/maglic_cce.odb: $(STAMPS)/route.sha256
	$(LAYOUT_ENV) $(call layout,flow/route.tcl) > $(FLOW_BUILD)/route/route.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/route/route.log; exit 1; }

# macro clock arrivals against the schedule, read by the sign-off's timer
# the layout tool reads the macro clock pins of bank 0 up to 9 ps earlier against the flops than the sign-off's
# timer, so the ECO stage takes them from the project's own measure of the routed layout, whose exit code tells
# only whether the schedule was already met
MACRO_ARRIVALS := $(FLOW_BUILD)/route/schedule/skew_schedule.rpt
macro-arrivals: $(MACRO_ARRIVALS)
$(MACRO_ARRIVALS): $(STAMPS)/macro_arrivals.sha256
	rm -rf $(FLOW_BUILD)/route/schedule
	python3 scripts/measure_layout.py --layout $(FLOW_BUILD)/route/maglic_cce.def \
	  --signoff $(FLOW_BUILD)/route/schedule/none --out $(FLOW_BUILD)/route/schedule \
	  > $(FLOW_BUILD)/route/schedule.log 2>&1 || true
	test -s $@ || { tail -20 $(FLOW_BUILD)/route/schedule.log; exit 1; }

# repair on extracted parasitics, a pass-through when nothing fails
eco: $(ROUTED).odb
$(ROUTED).odb $(ROUTED).def &: $(STAMPS)/eco.sha256
	@mkdir -p $(FLOW_BUILD)/eco
	$(LAYOUT_ENV) $(call layout,flow/eco.tcl) > $(FLOW_BUILD)/eco/eco.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/eco/eco.log; exit 1; }
	cat $(FLOW_BUILD)/eco/reports/summary.txt $(FLOW_BUILD)/eco/reports/cells.rpt $(FLOW_BUILD)/eco/reports/insertion.rpt

# GDS merged from the routed DEF and the cells' layouts
gds: $(ROUTED).gds runs/maglic_cce_routed.png
$(ROUTED).gds: $(STAMPS)/gds.sha256
	MERGE_DEF=$(ROUTED).def MERGE_GDS=$@ QT_QPA_PLATFORM=offscreen klayout -zz -r flow/merge_gds.py \
	  > $(FLOW_BUILD)/eco/gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/eco/gds.log; exit 1; }

# full flow through detailed routing, failing on router violations, unrouted nets and slack that is not pending
flow-ci: $(ROUTED).odb
	python3 flow/check_routed.py --reports $(FLOW_BUILD) --pending signoff/pending

# hand-off views
# each Liberty view, each mode's SDC and each corner's clock arrivals come from a session of its own, with one
# corner loaded
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/maglic_cce,.v .lef _ss.lib _tt.lib _ff.lib _func.sdc _shift.sdc) \
  $(addprefix $(HANDOFF)/maglic_cce,.odb .def .gds .spef) $(HANDOFF)/scan_chains.txt
HANDOFF_REPORTS := $(HANDOFF)/skew_schedule.rpt $(HANDOFF)/hold_buffers.rpt

.PHONY: check-abstract check-abstract-case abstract-case
RELEASE_PINS := tests/cases/pins_release_1.1.tsv

handoff: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS) check-abstract-case check-abstract
	ls -l $(HANDOFF)

# routed netlist, abstract and the instance list
$(HANDOFF)/maglic_cce.lef $(HANDOFF)/maglic_cce.v $(HANDOFF)/reports/instances.tsv &: $(STAMPS)/handoff.sha256
	@mkdir -p $(HANDOFF)/reports
	$(LAYOUT_ENV) HANDOFF=$(HANDOFF) $(call layout,flow/handoff.tcl) > $(HANDOFF)/reports/handoff.log 2>&1 \
	  || { rm -f $(HANDOFF)/maglic_cce.lef; tail -20 $(HANDOFF)/reports/handoff.log; exit 1; }
	grep '^abstract:' $(HANDOFF)/reports/handoff.log

# Liberty in func mode at SS, TT and FF
$(HANDOFF)/maglic_cce_%.lib: $(STAMPS)/handoff.sha256
	@mkdir -p $(HANDOFF)/reports
	$(LAYOUT_ENV) VIEW_CORNER=$$(echo $* | tr a-z A-Z) VIEW_MODE=func VIEW_KIND=lib VIEW_FILE=$@ \
	  $(call layout,flow/view.tcl) > $(HANDOFF)/reports/lib_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(HANDOFF)/reports/lib_$*.log; exit 1; }

# constraints of each mode, with the port budgets resolved on the final clock tree
$(HANDOFF)/maglic_cce_%.sdc: $(STAMPS)/handoff.sha256
	@mkdir -p $(HANDOFF)/reports
	$(LAYOUT_ENV) VIEW_CORNER=SS VIEW_MODE=$* VIEW_KIND=sdc VIEW_FILE=$@ $(call layout,flow/view.tcl) \
	  > $(HANDOFF)/reports/sdc_$*.log 2>&1 || { rm -f $@; tail -20 $(HANDOFF)/reports/sdc_$*.log; exit 1; }

# routed database, GDS and the parasitics extracted from the final database
$(addprefix $(HANDOFF)/maglic_cce.,odb def gds): $(HANDOFF)/maglic_cce.%: $(ROUTED).%
	@mkdir -p $(HANDOFF)
	cp $< $@
$(HANDOFF)/maglic_cce.spef: $(ROUTED).odb
	@mkdir -p $(HANDOFF)
	cp $(FLOW_BUILD)/eco/final.spef $@

# scan chain order
$(HANDOFF)/scan_chains.txt: $(PLACED)
	@mkdir -p $(HANDOFF)
	cp $(FLOW_BUILD)/place/scan_chains.txt $@

# skew schedule, planned against achieved
# the arrivals are read with the parasitics of the last whole sign-off run where it has left them
SIGNOFF_PARASITICS ?= build/signoff/maglic_cce/parasitics
$(HANDOFF)/reports/arrivals_%.tsv: $(STAMPS)/handoff.sha256
	@mkdir -p $(HANDOFF)/reports
	$(LAYOUT_ENV) VIEW_CORNER=$* VIEW_FILE=$@ SIGNOFF_PARASITICS=$(SIGNOFF_PARASITICS) \
	  $(call layout,flow/clock_arrivals.tcl) \
	  > $(HANDOFF)/reports/arrivals_$*.log 2>&1 || { rm -f $@; tail -20 $(HANDOFF)/reports/arrivals_$*.log; exit 1; }
$(HANDOFF)/skew_schedule.rpt: $(addprefix $(HANDOFF)/reports/arrivals_,SS.tsv TT.tsv FF.tsv)
	python3 flow/skew_report.py --arrivals $(HANDOFF)/reports --database $(ROUTED).odb --out $@

# hold buffers, counted in the final database and against the repair logs of every stage
$(HANDOFF)/hold_buffers.rpt: $(HANDOFF)/reports/instances.tsv
	python3 flow/hold_report.py --instances $< --build $(FLOW_BUILD) --database $(ROUTED).odb --out $@ \
	  $(hold_repair_log)

# the abstract in a parent, with a stand-in for the PCS on the notch
check-abstract: $(HANDOFF)/maglic_cce.lef $(HANDOFF)/maglic_cce.v $(ROUTED).def
	@mkdir -p $(HANDOFF)/abstract
	rm -f $(HANDOFF)/abstract/abstract_check.rpt
	ABSTRACT_LEF=$(HANDOFF)/maglic_cce.lef ABSTRACT_OUTLINE=$(ROUTED).def ABSTRACT_NETLIST=$(HANDOFF)/maglic_cce.v \
	  ABSTRACT_PINS=$(RELEASE_PINS) \
	  ABSTRACT_OUT=$(HANDOFF)/abstract ABSTRACT_PENDING=signoff/pending $(call layout,scripts/check_abstract.tcl) \
	  > $(HANDOFF)/abstract/check.log 2>&1 \
	  || { cat $(HANDOFF)/abstract/abstract_check.rpt 2>/dev/null || tail -20 $(HANDOFF)/abstract/check.log; exit 1; }
	cat $(HANDOFF)/abstract/abstract_check.rpt

# the same check must fail on an abstract whose obstructions cover the notch, and on nothing that does not follow
# from that. The trimmed case also routes through a window trimmed to the minimum spacing, and the moved case
# fails the comparison with release 1.1's pin table alone.
check-abstract-case:
	@mkdir -p $(HANDOFF)/abstract_case
	rm -f $(HANDOFF)/abstract_case/abstract_check.rpt
	if ABSTRACT_LEF=tests/cases/abstract_full_obstruction.lef ABSTRACT_OUTLINE=tests/cases/abstract_full_obstruction.def \
	  ABSTRACT_PINS=$(RELEASE_PINS) \
	  ABSTRACT_OUT=$(HANDOFF)/abstract_case $(call layout,scripts/check_abstract.tcl) \
	  > $(HANDOFF)/abstract_case/check.log 2>&1; then \
	  echo "FAIL: the abstract check passed tests/cases/abstract_full_obstruction.lef"; exit 1; fi
	grep '^FAIL abstract_notch:' $(HANDOFF)/abstract_case/abstract_check.rpt
	grep '^PASS abstract_pin_table:' $(HANDOFF)/abstract_case/abstract_check.rpt
	! grep '^FAIL' $(HANDOFF)/abstract_case/abstract_check.rpt | grep -v '^FAIL abstract_\(notch\|placement\|route\):'
	@echo "the abstract check fails on tests/cases/abstract_full_obstruction.lef, as expected"
	@mkdir -p $(HANDOFF)/abstract_windows
	rm -f $(HANDOFF)/abstract_windows/abstract_check.rpt
	if ABSTRACT_LEF=tests/cases/abstract_bad_windows.lef ABSTRACT_OUTLINE=tests/cases/abstract_bad_windows.def \
	  ABSTRACT_PINS=$(RELEASE_PINS) \
	  ABSTRACT_OUT=$(HANDOFF)/abstract_windows $(call layout,scripts/check_abstract.tcl) \
	  > $(HANDOFF)/abstract_windows/check.log 2>&1; then \
	  echo "FAIL: the abstract check passed tests/cases/abstract_bad_windows.lef"; exit 1; fi
	grep '^FAIL abstract_pin_reach: link_tx_.* with no open window to it: link_tx_valid$$' \
	  $(HANDOFF)/abstract_windows/abstract_check.rpt
	grep '^FAIL abstract_cover: open over the L outside the [0-9]* pin windows: M4 [0-9.]* um2$$' \
	  $(HANDOFF)/abstract_windows/abstract_check.rpt
	grep '^PASS abstract_pin_table:' $(HANDOFF)/abstract_windows/abstract_check.rpt
	! grep '^FAIL' $(HANDOFF)/abstract_windows/abstract_check.rpt | grep -v '^FAIL abstract_\(pin_reach\|cover\):'
	@echo "the abstract check fails on tests/cases/abstract_bad_windows.lef, as expected"
	@mkdir -p $(HANDOFF)/abstract_trimmed
	rm -f $(HANDOFF)/abstract_trimmed/abstract_check.rpt
	if ABSTRACT_LEF=tests/cases/abstract_trimmed_windows.lef ABSTRACT_OUTLINE=tests/cases/abstract_trimmed_windows.def \
	  ABSTRACT_PINS=$(RELEASE_PINS) \
	  ABSTRACT_OUT=$(HANDOFF)/abstract_trimmed $(call layout,scripts/check_abstract.tcl) \
	  > $(HANDOFF)/abstract_trimmed/check.log 2>&1; then \
	  echo "FAIL: the abstract check passed tests/cases/abstract_trimmed_windows.lef"; exit 1; fi
	grep '^FAIL abstract_pin_reach: link_tx_.* no open window to it: link_tx_valid, 1 of them trimmed .*(link_tx_clk)$$' \
	  $(HANDOFF)/abstract_trimmed/abstract_check.rpt
	grep '^FAIL abstract_pin_reach: link_rx_.* with no open window to it: link_rx_valid$$' \
	  $(HANDOFF)/abstract_trimmed/abstract_check.rpt
	grep '^PASS abstract_route: .*(link_tx_clk, .* 0 router violations$$' $(HANDOFF)/abstract_trimmed/abstract_check.rpt
	grep '^PASS abstract_pin_table:' $(HANDOFF)/abstract_trimmed/abstract_check.rpt
	! grep '^FAIL' $(HANDOFF)/abstract_trimmed/abstract_check.rpt | grep -v '^FAIL abstract_pin_reach:'
	@echo "the abstract check fails on tests/cases/abstract_trimmed_windows.lef, as expected, and routes link_tx_clk"
	@mkdir -p $(HANDOFF)/abstract_moved
	rm -f $(HANDOFF)/abstract_moved/abstract_check.rpt
	if ABSTRACT_LEF=tests/cases/abstract_moved_pin.lef ABSTRACT_OUTLINE=tests/cases/abstract_moved_pin.def \
	  ABSTRACT_PINS=$(RELEASE_PINS) \
	  ABSTRACT_OUT=$(HANDOFF)/abstract_moved $(call layout,scripts/check_abstract.tcl) \
	  > $(HANDOFF)/abstract_moved/check.log 2>&1; then \
	  echo "FAIL: the abstract check passed tests/cases/abstract_moved_pin.lef"; exit 1; fi
	grep '^FAIL abstract_pin_table: .* 1 differ: link_rx_clk at ' $(HANDOFF)/abstract_moved/abstract_check.rpt
	! grep '^FAIL' $(HANDOFF)/abstract_moved/abstract_check.rpt | grep -v '^FAIL abstract_pin_table:'
	@echo "the abstract check fails on tests/cases/abstract_moved_pin.lef, as expected"

# regenerates the cases from the current abstract
# the window cases need link pins that end short of the notch edges, and were written from release 1.1's
# abstract, so only the other two are written from an abstract whose link pins reach the edges
ABSTRACT_CASES ?= full_obstruction moved_pin
abstract-case: $(HANDOFF)/maglic_cce.lef $(ROUTED).def
	for case in $(ABSTRACT_CASES); do \
	  python3 scripts/abstract_case.py --case $$case --lef $(HANDOFF)/maglic_cce.lef --def $(ROUTED).def \
	    --tech $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --out tests/cases/abstract_$$case || exit 1; \
	done

# placed layout picture
# drawn large enough for the cells to show, then reduced
runs/maglic_cce_placed.png: $(STAMPS)/image.sha256
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_BUILD)/place/placed.def IMAGE=$(abspath $(FLOW_BUILD))/place/placed.png \
	  openroad -no_splash -exit flow/image.tcl > $(FLOW_BUILD)/place/image.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/place/image.log; exit 1; }
	magick $(FLOW_BUILD)/place/placed.png -resize 480x -colors 32 -strip $@

# routed layout picture
runs/maglic_cce_routed.png: $(STAMPS)/image_routed.sha256
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ROUTED).def IMAGE=$(abspath $(FLOW_BUILD))/eco/routed.png \
	  openroad -no_splash -exit flow/image.tcl > $(FLOW_BUILD)/eco/image.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/eco/image.log; exit 1; }
	magick $(FLOW_BUILD)/eco/routed.png -resize 480x -colors 32 -strip $@

# checks of the placed design
early: $(FLOW_BUILD)/place/placed.def
	signoff run signoff/maglic_cce.toml --early $(FLOW_BUILD)/place/placed.def

check-floorplan: $(FLOW_BUILD)/place/placed.def
	python3 scripts/check_floorplan.py --placed $(FLOW_BUILD)/place/placed.def \
	  --floorplan $(FLOW_BUILD)/floorplan/floorplan.def

# the including makefile keeps its own default goal
.DEFAULT_GOAL := $(flow_default_goal)
