flow_default_goal := $(.DEFAULT_GOAL)

FLOW_BUILD ?= build/flow
BANKS ?= 2
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

NETLIST := $(FLOW_BUILD)/synth/maglic_cce.v
FLOORPLAN := $(FLOW_BUILD)/floorplan/scan.odb
PLACED := $(FLOW_BUILD)/place/placed.odb
STAMPS := $(FLOW_BUILD)/stamps
LAYOUT_ENV := FLOW_BUILD=$(FLOW_BUILD) NETLIST=$(NETLIST)
FLOW_SCRIPTS := flow/open.tcl
CONSTRAINTS := $(wildcard constraints/*.sdc)

.PHONY: synth floorplan place cts route early check-floorplan flow-stamps-force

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
$(eval $(call content_stamp,global_place,$(FLOORPLAN) $(FLOW_SCRIPTS) flow/global_place.tcl $(CONSTRAINTS)))
$(eval $(call content_stamp,scan_stitch,$(FLOW_BUILD)/place/global.odb $(FLOW_SCRIPTS) flow/scan_stitch.tcl))
$(eval $(call content_stamp,place,$(FLOW_BUILD)/place/stitched.odb $(FLOW_SCRIPTS) flow/place.tcl $(CONSTRAINTS)))
$(eval $(call content_stamp,cts,$(PLACED) $(FLOW_SCRIPTS) flow/cts.tcl $(CONSTRAINTS)))
$(eval $(call content_stamp,route,$(FLOW_BUILD)/cts/cts.odb $(FLOW_SCRIPTS) flow/route.tcl $(CONSTRAINTS)))
$(eval $(call content_stamp,image,$(FLOW_BUILD)/place/placed.def flow/image.tcl))

flow-stamps-force:

# synthesis
synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth.sha256
	@mkdir -p $(dir $@)
	$(call synthesize,$@,$(FLOW_BUILD)/synth/reports,$(BANKS),$(RTL_FILES)) > $(FLOW_BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/synth/synth.log; exit 1; }
	$(call synthesis_summary,$(FLOW_BUILD)/synth/synth.log)

# floorplan, power grid and scan swap
floorplan: $(FLOORPLAN)
$(FLOW_BUILD)/floorplan/floorplan.odb: $(STAMPS)/floorplan.sha256
	@mkdir -p $(dir $@)
	$(LAYOUT_ENV) $(call layout,flow/floorplan.tcl) > $(FLOW_BUILD)/floorplan/floorplan.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/floorplan/floorplan.log; exit 1; }
	grep -E '^(outline|utilization):' $(FLOW_BUILD)/floorplan/floorplan.log
$(FLOW_BUILD)/floorplan/power.odb: $(STAMPS)/power.sha256
	$(LAYOUT_ENV) $(call layout,flow/power.tcl) > $(FLOW_BUILD)/floorplan/power.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/floorplan/power.log; exit 1; }
$(FLOORPLAN): $(STAMPS)/scan_swap.sha256
	$(LAYOUT_ENV) $(call layout,flow/scan_swap.tcl) > $(FLOW_BUILD)/floorplan/scan.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/floorplan/scan.log; exit 1; }
	grep -E '^scan:' $(FLOW_BUILD)/floorplan/scan.log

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
	cat $(FLOW_BUILD)/cts/reports/insertion.rpt $(FLOW_BUILD)/cts/reports/schedule.rpt $(FLOW_BUILD)/cts/reports/slack.rpt

# routing and fill
route: $(FLOW_BUILD)/route/maglic_cce.odb
$(FLOW_BUILD)/route/maglic_cce.odb: $(STAMPS)/route.sha256
	@mkdir -p $(dir $@)
	$(LAYOUT_ENV) $(call layout,flow/route.tcl) > $(FLOW_BUILD)/route/route.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/route/route.log; exit 1; }

# placed layout picture
# drawn large enough for the cells to show, then reduced
runs/maglic_cce_placed.png: $(STAMPS)/image.sha256
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_BUILD)/place/placed.def IMAGE=$(abspath $(FLOW_BUILD))/place/placed.png \
	  openroad -no_splash -exit flow/image.tcl > $(FLOW_BUILD)/place/image.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/place/image.log; exit 1; }
	magick $(FLOW_BUILD)/place/placed.png -resize 480x -colors 32 $@

# checks of the placed design
early: $(FLOW_BUILD)/place/placed.def
	signoff run signoff/maglic_cce.toml --early $(FLOW_BUILD)/place/placed.def

check-floorplan: $(FLOW_BUILD)/place/placed.def
	python3 scripts/check_floorplan.py --placed $(FLOW_BUILD)/place/placed.def \
	  --floorplan $(FLOW_BUILD)/floorplan/floorplan.def

# the including makefile keeps its own default goal
.DEFAULT_GOAL := $(flow_default_goal)
