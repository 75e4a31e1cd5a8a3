# equivalence of the layout's last netlist with the RTL, in gatesyn and eqcheck
EQUIV_LAYOUT ?= $(if $(ROUTED),$(ROUTED).def,$(FLOW_BUILD)/route/maglic_cce.def)
EQUIV_DIR ?= build/measure/equiv
EQUIV_WALL_S ?= 3600
EQUIV_CLOCKS := core_clk, link_tx_clk, link_rx_clk, ring_clk, scan_clk
EQUIV_LIBRARY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_CELLS := $(foreach vt,RVT LVT SLVT, \
  $(EQUIV_LIBRARY)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(EQUIV_LIBRARY)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(foreach group,SIMPLE AO OA,$(EQUIV_LIBRARY)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz))
EQUIV_MACROS := $(foreach master,fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeregfile_128x64, \
  $(EQUIV_LIBRARY)/$(master).lib)
comma := ,
empty :=
space := $(empty) $(empty)

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in the real
# folder with its inputs in work/ below it. Scan is compared off (scan_mode and scan_en held at 0), and the scan
# outputs, which the RTL ties low, leave both designs. Where the reference's findings name an x, an undriven
# net or a case pragma, that x may take any value in the netlist (golden_x: dont_care).
define prove_layout
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/work
	$(SYNTH) tools/equiv_synth.tcl $(EQUIV_DIR)/work/synth.v $(EQUIV_DIR)/work/reports $(BANKS) $(RTL_FILES) \
	  $(EQUIV_DIR)/work/stages > $(EQUIV_DIR)/synth.log 2>&1 || { tail -20 $(EQUIV_DIR)/synth.log; exit 1; }
	cmp -s $(EQUIV_DIR)/work/synth.v $(NETLIST) \
	  || echo "note: $(NETLIST) differs from this synthesis, so the stages may guide the proof less"
	$(SYNTH) ref --top maglic_cce -G BANKS=$(BANKS) $(foreach lib,$(EQUIV_CELLS) $(EQUIV_MACROS),--lib $(lib)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/work/findings.txt -o $(EQUIV_DIR)/work/ref.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	LAYOUT_DEF=$(EQUIV_LAYOUT) LAYOUT_NETLIST=$(EQUIV_DIR)/layout.v openroad -no_splash -exit scripts/layout_netlist.tcl \
	  > $(EQUIV_DIR)/netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }
	python3 scripts/drop_ports.py --port scan_out $(if $(EQUIV_PAIRS),--pairs $(EQUIV_PAIRS)) $(EQUIV_DIR)/layout.v \
	  $(EQUIV_DIR)/work/net.v
	{ echo "input_paths:"; \
	  echo "  - ['work/ref.v', 'work/ref.v.boxes']"; \
	  echo "  - ['work/net.v', 'work/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'maglic_cce'"; \
	  echo "verilog_design2_top: 'maglic_cce'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQUIV_CELLS) $(EQUIV_MACROS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/work/findings.txt && echo dont_care || echo free)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQUIV_CLOCKS)]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "hints: ['work/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; } > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" || exit 1; $(call prove,job.yaml) > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: FAIL, eqcheck exit $$status (2 is no answer)"; exit 1; fi
	@echo "equivalence: PASS, $(EQUIV_LAYOUT) against the RTL at BANKS=$(BANKS)"
endef
