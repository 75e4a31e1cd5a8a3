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

.PHONY: eco-sources eco-synth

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

include eco/tests.mk
.DEFAULT_GOAL := $(eco_default_goal)
