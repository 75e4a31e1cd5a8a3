# ECO route
# the patch stage leaves the new connections in patched.def and the nets that it touched in nets.txt. Only those
# nets are routed again, and every other net keeps release 3.0's wiring.
ECO_LAYOUT_DIR := $(ECO_BUILD)/layout
ECO_PATCHED := $(ECO_LAYOUT_DIR)/patched.def
ECO_NETS := $(ECO_LAYOUT_DIR)/nets.txt
ECO_ROUTED := $(ECO_LAYOUT_DIR)/routed.def
ECO_CLOCK_CAPS := $(ECO_LAYOUT_DIR)/clock_caps/clock_caps.rpt

.PHONY: eco-route eco-clock-caps

$(eval $(call content_stamp,eco_route,$(ECO_PATCHED) $(ECO_NETS) flow/eco_route.tcl scripts/splice_routes.py))
$(eval $(call content_stamp,eco_clock_caps,$(ROUTED).def $(ECO_ROUTED) flow/extract.tcl scripts/clock_caps.py \
  scripts/splice_routes.py))

eco-route: $(ECO_ROUTED)
$(ECO_ROUTED): $(STAMPS)/eco_route.sha256
	@mkdir -p $(ECO_LAYOUT_DIR)
	ECO_ROUTE_DEF=$(ECO_PATCHED) ECO_ROUTE_NETS=$(ECO_NETS) ECO_ROUTE_OUT=$@ ECO_ROUTE_WORK=$(ECO_LAYOUT_DIR)/route \
	  $(call layout,flow/eco_route.tcl) > $(ECO_LAYOUT_DIR)/route.log 2>&1 \
	  || { rm -f $@; tail -20 $(ECO_LAYOUT_DIR)/route.log; exit 1; }
	cat $(ECO_LAYOUT_DIR)/route/report.txt

# clock nets of release 3.0 against the ECO layout, each extracted as the sign-off extracts it
eco-clock-caps: $(ECO_CLOCK_CAPS)
$(ECO_CLOCK_CAPS): $(STAMPS)/eco_clock_caps.sha256
	python3 scripts/clock_caps.py --before $(ROUTED).def --after $(ECO_ROUTED) --out $(dir $@) \
	  > $(ECO_LAYOUT_DIR)/clock_caps.log 2>&1 || { rm -f $@; cat $(ECO_LAYOUT_DIR)/clock_caps.log; exit 1; }
	cat $@
