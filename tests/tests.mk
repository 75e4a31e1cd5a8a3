# release 1.1's RTL, every file an exact copy of rtl/ at the release commit 1495179 (git show 1495179:rtl/NAME),
# in that release's compile order, and the runs and proofs that use it
RELEASE_11 := tests/release-1.1
RELEASE_20 := 4ecc16f
RELEASE_11_FILES := $(addprefix $(RELEASE_11)/,cce_sync.sv cce_clock_gate.sv cce_clock_mux.sv cce_sram_256x256.sv \
  cce_sram_256x128.sv cce_sram_256x64.sv cce_sram_256x34.sv cce_sram_128x64.sv cce_secded.sv cce_bank.sv \
  cce_host_port.sv cce_dirty_queue.sv cce_release_gate.sv cce_crc32.sv cce_streamer.sv cce_log.sv \
  cce_flit_packer.sv cce_link_tx.sv cce_link_rx.sv cce_ack_parser.sv cce_commit.sv cce_ring.sv cce_regs.sv \
  maglic_cce.sv)
TESTS_BUILD ?= build/tests
TESTS_BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
TESTS_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: lookup-release lookup-mutants clock-gate-proof release-gate-proof release-gate-proof-1.1 release-gate-proof-bad \
  release-gate-window-proof release-gate-window-proof-stale

# the directed lookup run on release 1.1's RTL, which must fail on a descriptor of a written line
LOOKUP_RELEASE := $(TESTS_BUILD)/lookup_release

lookup-release:
	@mkdir -p $(LOOKUP_RELEASE)/rtl
	models=$$(python3 -c 'import sys; sys.path.insert(0, "scripts"); import cell_models; print(cell_models.build("build/measure/cells"))') \
	  || exit 1; \
	{ echo "--timescale 1ns/1ps"; echo "-v $$models"; \
	  for file in $(TESTS_BENCH_FILES) $(RELEASE_11_FILES); do echo $$file; done; } > $(LOOKUP_RELEASE)/files.f
	$(call simulate_random,$(LOOKUP_RELEASE)/files.f,$(TESTS_BENCH_TOP),1,maglic_cce) +test=ring +lookup +period_ns=0.7407 \
	  > $(LOOKUP_RELEASE)/ring_lookup.log 2>&1 || true
	grep -m1 'BENCH FAIL lookup at .* of written line .* not released' $(LOOKUP_RELEASE)/ring_lookup.log \
	  || { tail -5 $(LOOKUP_RELEASE)/ring_lookup.log; echo "FAIL: the directed lookup run passed release 1.1's RTL"; exit 1; }
	@echo "the directed lookup run fails on release 1.1's RTL, as expected"

# the directed lookup run on copies of the RTL with the two lookup mutants that the testbench used to miss, each of
# which must fail with its own line: bank 0's lookup_aged stuck at 1, which stops that bank's retires while the
# log is less than half claimed or a descriptor waits for a covered write, and write_wait's term of the head
# arrival stuck at 0, which leaves urgent retires ahead of the head's covered clean writes
LOOKUP_MUTANTS := $(TESTS_BUILD)/lookup_mutants

# $(call lookup_mutant,NAME,FILE,SED,EXPECTED)
define lookup_mutant
	@mkdir -p $(LOOKUP_MUTANTS)/$(1)
	sed '$(3)' rtl/$(2) > $(LOOKUP_MUTANTS)/$(1)/$(2)
	! cmp -s rtl/$(2) $(LOOKUP_MUTANTS)/$(1)/$(2) || { echo "FAIL: mutant $(1) was not applied"; exit 1; }
	models=$$(python3 -c 'import sys; sys.path.insert(0, "scripts"); import cell_models; print(cell_models.build("build/measure/cells"))') \
	  || exit 1; \
	{ echo "--timescale 1ns/1ps"; echo "-v $$models"; \
	  for file in $(TESTS_BENCH_FILES) $(RTL_FILES); do \
	    if [ $$file = rtl/$(2) ]; then echo $(LOOKUP_MUTANTS)/$(1)/$(2); else echo $$file; fi; \
	  done; } > $(LOOKUP_MUTANTS)/$(1)/files.f
	$(call simulate_random,$(LOOKUP_MUTANTS)/$(1)/files.f,$(TESTS_BENCH_TOP),1,maglic_cce) +test=ring +lookup +period_ns=0.7407 \
	  > $(LOOKUP_MUTANTS)/$(1)/ring_lookup.log 2>&1 || true
	grep -m1 '$(4)' $(LOOKUP_MUTANTS)/$(1)/ring_lookup.log \
	  || { tail -5 $(LOOKUP_MUTANTS)/$(1)/ring_lookup.log; echo "FAIL: the directed lookup run missed mutant $(1)"; exit 1; }
endef

lookup-mutants:
	$(call lookup_mutant,aged,maglic_cce.sv,s/(lookup_aged \&\& lookup_line\[BANK_BITS-1:0\] == b)/((b == 0 || lookup_aged) \&\& lookup_line[BANK_BITS-1:0] == b)/,BENCH FAIL lookup at .* records of the writes ahead of a held read)
	$(call lookup_mutant,head,cce_release_gate.sv,s/(hold_now\[0\] != .0)/(hold_now[0] != hold_now[0])/,BENCH FAIL lookup at .* covered write of line .* left the host queue)
	@echo "the directed lookup run fails on both lookup mutants, as expected"

# proofs of the release gate's wait flags by k-induction: $(call prove_release_gate,JOB,GATE,DEFINES,FOLDER,WRAPPER).
# only a proof passes, and an undecided one fails.
define prove_release_gate
	@mkdir -p $(4)
	sed -e 's#^rtl/cce_release_gate.sv$$#$(2)#' -e 's#^rtl/cce_sram_128x64.sv$$#$(5)#' -e 's#^read_slang #read_slang $(3) #' \
	  $(1) > $(4)/job.sby
	rm -rf $(4)/run
	sby -f $(4)/job.sby -d $(4)/run > $(4)/proof.log 2>&1 || true
	grep -E 'summary: (engine|Elapsed clock)|failed assertion|DONE' $(4)/proof.log
endef

proved = grep -q 'DONE (PASS, rc=0)' $(1)/proof.log || { echo "FAIL: $(2) is not proved"; exit 1; }

# the proofs' model of the clock gate, with the core clock toggling in every solver step, loads a register in exactly
# the cycles of its enable, which is how the release gate's proofs take every gated register and macro port
CLOCK_GATE := $(TESTS_BUILD)/clock_gate

clock-gate-proof:
	@mkdir -p $(CLOCK_GATE)
	rm -rf $(CLOCK_GATE)/run
	sby -f tests/release_gate/clock_gate.sby -d $(CLOCK_GATE)/run > $(CLOCK_GATE)/proof.log 2>&1 || true
	grep -E 'summary: (engine|Elapsed clock)|failed assertion|DONE' $(CLOCK_GATE)/proof.log
	$(call proved,$(CLOCK_GATE),the clock-gate model's load in the cycles of its enable)

RELEASE_GATE ?= rtl/cce_release_gate.sv
RELEASE_GATE_DEFINES ?=
RELEASE_GATE_WRAPPER ?= rtl/cce_sram_128x64.sv
GATE_JOB := tests/release_gate/release_gate.sby
WINDOW_JOB := tests/release_gate/release_gate_window.sby

# the scan clears a set wait flag within one round of its tag being reached
release-gate-proof: clock-gate-proof
	$(call prove_release_gate,$(GATE_JOB),$(RELEASE_GATE),$(RELEASE_GATE_DEFINES),$(TESTS_BUILD)/release_gate,$(RELEASE_GATE_WRAPPER))
	$(call proved,$(TESTS_BUILD)/release_gate,the release gate's wait-flag invariant)

# release 1.1's gate, whose released descriptors are counted in one register
release-gate-proof-1.1:
	$(call prove_release_gate,$(GATE_JOB),$(RELEASE_11)/cce_release_gate.sv,-D RELEASE_11,$(TESTS_BUILD)/release_gate_1.1,$(RELEASE_11)/cce_sram_128x64.sv)
	$(call proved,$(TESTS_BUILD)/release_gate_1.1,the wait-flag invariant of release 1.1's gate)

# the same proof on a copy of the gate whose written tag takes the wrong sequence bits, which must fail with a
# trace from reset
RELEASE_GATE_BAD := $(TESTS_BUILD)/release_gate_bad

release-gate-proof-bad: clock-gate-proof
	@mkdir -p $(RELEASE_GATE_BAD)/src
	sed 's/lookup_rsp_sequence\[14:0\], lookup_data\[0\]}/lookup_rsp_sequence[15:1], lookup_data[0]}/' $(RELEASE_GATE) \
	  > $(RELEASE_GATE_BAD)/src/cce_release_gate.sv
	! cmp -s $(RELEASE_GATE) $(RELEASE_GATE_BAD)/src/cce_release_gate.sv || { echo "FAIL: the gate's tag write was not found"; exit 1; }
	$(call prove_release_gate,$(GATE_JOB),$(RELEASE_GATE_BAD)/src/cce_release_gate.sv,$(RELEASE_GATE_DEFINES),$(RELEASE_GATE_BAD),$(RELEASE_GATE_WRAPPER))
	! grep -q 'DONE (PASS' $(RELEASE_GATE_BAD)/proof.log || { echo "FAIL: the proof passed a gate that stores the wrong tag"; exit 1; }
	grep -q 'returned FAIL for basecase' $(RELEASE_GATE_BAD)/proof.log \
	  || { echo "FAIL: the gate that stores the wrong tag was not refuted by a trace from reset"; exit 1; }
	@echo "the proof fails on a gate that stores the wrong tag, as expected"

# a set wait flag stays inside the release window, with records at most one in five cycles, on the gate and on
# the surviving mutant whose scan drops its result after any lookup answer. each run takes about a quarter of an hour.
RELEASE_GATE_STALE := $(TESTS_BUILD)/release_gate_stale

release-gate-window-proof: clock-gate-proof
	$(call prove_release_gate,$(WINDOW_JOB),$(RELEASE_GATE),$(RELEASE_GATE_DEFINES),$(TESTS_BUILD)/release_gate_window,$(RELEASE_GATE_WRAPPER))
	$(call proved,$(TESTS_BUILD)/release_gate_window,the release gate's window invariant)

release-gate-window-proof-stale: clock-gate-proof
	@mkdir -p $(RELEASE_GATE_STALE)/src
	sed 's/scan_stale <= write & (write_pointer == read_address);/scan_stale <= write;/' $(RELEASE_GATE) \
	  > $(RELEASE_GATE_STALE)/src/cce_release_gate.sv
	! cmp -s $(RELEASE_GATE) $(RELEASE_GATE_STALE)/src/cce_release_gate.sv || { echo "FAIL: the scan's stale guard was not found"; exit 1; }
	$(call prove_release_gate,$(WINDOW_JOB),$(RELEASE_GATE_STALE)/src/cce_release_gate.sv,$(RELEASE_GATE_DEFINES),$(RELEASE_GATE_STALE),$(RELEASE_GATE_WRAPPER))
	$(call proved,$(RELEASE_GATE_STALE),the window invariant of the stale-scan mutant)

# zero-delay order at the clock gates: a register or macro on a gated clock takes what its sources held before the
# edge, in the simulator and in Verilator, on the RTL harness and on both netlists. The netlists are read as they
# stand, so a missing one fails the run.
CLOCK_GATE := $(TESTS_BUILD)/clock_gate
CLOCK_GATE_NETLIST ?= $(NETLIST)
CLOCK_GATE_LAYOUT ?= $(MEASURE_LAYOUT)
CLOCK_GATE_LAYOUT_NETLIST := $(CLOCK_GATE)/layout_netlist/maglic_cce.v
clock_gate_rtl = python3 tests/clock_gate/race.py --simulate '$(call simulate,{files},{top},{seed})'
clock_gate_netlist = python3 tests/clock_gate/race.py --simulate '$(call simulate_random,{files},{top},{seed},maglic_cce)'

.PHONY: clock-gate-race clock-gate-race-bad

clock-gate-race:
	@mkdir -p $(dir $(CLOCK_GATE_LAYOUT_NETLIST))
	rm -f $(CLOCK_GATE_LAYOUT_NETLIST)
	status=0; \
	$(clock_gate_rtl) --name RTL --out $(CLOCK_GATE)/rtl || status=1; \
	$(clock_gate_netlist) --netlist $(CLOCK_GATE_NETLIST) --name "synthesized netlist" --out $(CLOCK_GATE)/synth \
	  || status=1; \
	if [ -f $(CLOCK_GATE_LAYOUT) ]; then \
	  LAYOUT_DEF=$(CLOCK_GATE_LAYOUT) LAYOUT_NETLIST=$(CLOCK_GATE_LAYOUT_NETLIST) openroad -no_splash -exit \
	    scripts/layout_netlist.tcl > $(dir $(CLOCK_GATE_LAYOUT_NETLIST))/netlist.log 2>&1 \
	    || tail -20 $(dir $(CLOCK_GATE_LAYOUT_NETLIST))/netlist.log; \
	  $(clock_gate_netlist) --netlist $(CLOCK_GATE_LAYOUT_NETLIST) --name "layout netlist" --out $(CLOCK_GATE)/layout \
	    || status=1; \
	else \
	  echo "layout netlist: FAIL, no routed layout at $(CLOCK_GATE_LAYOUT) to write it from"; status=1; \
	fi; \
	exit $$status

# the RTL harness with a gate model whose output is set by a nonblocking assignment, so that the gated edge comes
# after the source registers have taken their new values. This target must fail.
clock-gate-race-bad:
	@mkdir -p $(CLOCK_GATE)/bad
	models=$$(python3 -c 'import sys; sys.path.insert(0, "scripts"); import cell_models; print(cell_models.build("build/measure/cells"))') \
	  || exit 1; \
	sed 's/assign GCLK = CLK & open;/reg late; always @(CLK or open) late <= CLK \& open; assign GCLK = late;/' $$models \
	  > $(CLOCK_GATE)/bad/cells.v; \
	! cmp -s $$models $(CLOCK_GATE)/bad/cells.v || { echo "FAIL: the gate model was not found"; exit 1; }
	$(clock_gate_rtl) --models $(CLOCK_GATE)/bad/cells.v --name "RTL with a late gate output" --out $(CLOCK_GATE)/bad

# enable activity of every clock gate and every macro select on the sustained workload, on the RTL of the work tree
# and on release 2.0's ungated RTL
gate_activity = python3 tests/clock_gate/gate_activity.py --simulate '$(call simulate_random,{files},{top},{seed},maglic_cce)'

.PHONY: gate-activity

gate-activity:
	$(gate_activity) --out $(TESTS_BUILD)/gate_activity
	$(gate_activity) --revision $(RELEASE_20) --out $(TESTS_BUILD)/gate_activity_2.0

# every clock gate passes each scan_clk edge while scan_en is high, whatever its enable
clock_gate_shift = python3 tests/clock_gate/gate_shift.py --simulate '$(call simulate,{files},{top},{seed})'

.PHONY: clock-gate-shift ring-burst gated-mutants

clock-gate-shift:
	$(clock_gate_shift) --out $(TESTS_BUILD)/clock_gate_shift

# file list of a bench of the project's own around the block: $(call block_bench,FOLDER,BENCH,FILE,COPY) simulates
# COPY in place of the design file FILE
define block_bench
	@mkdir -p $(1)
	models=$$(python3 -c 'import sys; sys.path.insert(0, "scripts"); import cell_models; print(cell_models.build("build/measure/cells"))') \
	  || exit 1; \
	{ echo "--timescale 1ns/1ps"; echo "-v $$models"; \
	  for file in $(filter tb/sram/%,$(TESTS_BENCH_FILES)) $(RTL_FILES); do \
	    if [ $$file = $(3) ]; then echo $(4); else echo $$file; fi; \
	  done; echo $(2); } > $(1)/files.f
endef

# ring packets offered back to back: the node takes no word while it holds a packet, and answers or forwards each
# one in order
ring-burst:
	$(call block_bench,$(TESTS_BUILD)/ring_burst,tests/ring/ring_burst_tb.sv,rtl/cce_ring.sv,rtl/cce_ring.sv)
	$(call simulate,$(TESTS_BUILD)/ring_burst/files.f,ring_burst_tb,1) > $(TESTS_BUILD)/ring_burst/run.log 2>&1 \
	  || { tail -12 $(TESTS_BUILD)/ring_burst/run.log; exit 1; }
	grep -x 'RING BURST PASS' $(TESTS_BUILD)/ring_burst/run.log

# every register reads its reset value after power-up and after a core reset that follows records, ECC errors, a
# dropped acknowledgment and a timeout, in four states and from random two-state starts. It must fail on a copy
# whose record counter is gated without the reset in its enable, so that the counter keeps its count.
REGISTER_RESET := $(TESTS_BUILD)/register_reset
REGISTER_RESET_SEEDS ?= 1 2 3

.PHONY: register-reset

register-reset:
	$(call block_bench,$(REGISTER_RESET),tests/ring/register_reset_tb.sv,rtl/cce_regs.sv,rtl/cce_regs.sv)
	status=0; \
	$(call simulate,$(REGISTER_RESET)/files.f,register_reset_tb,1) > $(REGISTER_RESET)/four_state.log 2>&1 \
	  && grep -qx 'REGISTER RESET PASS' $(REGISTER_RESET)/four_state.log && echo "four states: PASS" \
	  || { grep 'REGISTER RESET FAIL' $(REGISTER_RESET)/four_state.log; echo "four states: FAIL"; status=1; }; \
	for seed in $(REGISTER_RESET_SEEDS); do \
	  $(call simulate_random,$(REGISTER_RESET)/files.f,register_reset_tb,$$seed,maglic_cce) > $(REGISTER_RESET)/seed$$seed.log 2>&1 \
	    && grep -qx 'REGISTER RESET PASS' $(REGISTER_RESET)/seed$$seed.log && echo "random start $$seed: PASS" \
	    || { grep 'REGISTER RESET FAIL' $(REGISTER_RESET)/seed$$seed.log; echo "random start $$seed: FAIL"; status=1; }; \
	done; \
	exit $$status
	@mkdir -p $(REGISTER_RESET)/ungated_reset
	sed '/cce_clock_gate u_record_gate (/,/);/ s/(!rst_n || /(/' rtl/cce_regs.sv > $(REGISTER_RESET)/ungated_reset/cce_regs.sv
	! cmp -s rtl/cce_regs.sv $(REGISTER_RESET)/ungated_reset/cce_regs.sv || { echo "FAIL: the record gate was not found"; exit 1; }
	$(call block_bench,$(REGISTER_RESET)/ungated_reset,tests/ring/register_reset_tb.sv,rtl/cce_regs.sv,$(REGISTER_RESET)/ungated_reset/cce_regs.sv)
	$(call simulate,$(REGISTER_RESET)/ungated_reset/files.f,register_reset_tb,1) > $(REGISTER_RESET)/ungated_reset/run.log 2>&1 || true
	grep -m1 'REGISTER RESET FAIL .* after a core reset: RECORDS reads' $(REGISTER_RESET)/ungated_reset/run.log \
	  || { tail -5 $(REGISTER_RESET)/ungated_reset/run.log; echo "FAIL: the register reset run missed the record counter"; exit 1; }
	@echo "the register reset run fails on a record counter gated without its reset, as expected"

# RTL forms of the sign-off's surviving mutants of the gated RTL, each of which must fail its test with its own
# line: the ring node's TAKE_HEADER decode matching TAKE_DATA for ring_in_ready (3), the packer's phase-2 flit
# decode matching phase 3 (11), the test enable of the dirty queue's second register file held low (14), and the
# ack parser's gate enable stuck at 1 (100)
GATED_MUTANTS := $(TESTS_BUILD)/gated_mutants

# $(call gated_mutant,NAME,FILE,SED)
define gated_mutant
	@mkdir -p $(GATED_MUTANTS)/$(1)
	sed '$(3)' rtl/$(2) > $(GATED_MUTANTS)/$(1)/$(2)
	! cmp -s rtl/$(2) $(GATED_MUTANTS)/$(1)/$(2) || { echo "FAIL: mutant $(1) was not applied"; exit 1; }
endef

gated-mutants:
	$(call gated_mutant,3,cce_ring.sv,/        TAKE_DATA: begin/$(comma)/        end/ s/ring_in_ready <= 1.b0;/ring_in_ready <= 1'"'"'b1;/)
	$(call block_bench,$(GATED_MUTANTS)/3,tests/ring/ring_burst_tb.sv,rtl/cce_ring.sv,$(GATED_MUTANTS)/3/cce_ring.sv)
	$(call simulate,$(GATED_MUTANTS)/3/files.f,ring_burst_tb,1) > $(GATED_MUTANTS)/3/run.log 2>&1 || true
	grep -m1 'RING BURST FAIL .* taken while the node holds a packet' $(GATED_MUTANTS)/3/run.log \
	  || { tail -5 $(GATED_MUTANTS)/3/run.log; echo "FAIL: the ring burst run missed mutant 3"; exit 1; }
	$(call gated_mutant,11,cce_flit_packer.sv,s/      3.d2: flit_data = /      3'"'"'d2$(comma) 3'"'"'d3: flit_data = /)
	models=$$(python3 -c 'import sys; sys.path.insert(0, "scripts"); import cell_models; print(cell_models.build("build/measure/cells"))') \
	  || exit 1; \
	{ echo "--timescale 1ns/1ps"; echo "-v $$models"; \
	  for file in $(TESTS_BENCH_FILES) $(RTL_FILES); do \
	    if [ $$file = rtl/cce_flit_packer.sv ]; then echo $(GATED_MUTANTS)/11/cce_flit_packer.sv; else echo $$file; fi; \
	  done; } > $(GATED_MUTANTS)/11/files.f
	$(call simulate_random,$(GATED_MUTANTS)/11/files.f,$(TESTS_BENCH_TOP),1,maglic_cce) +test=workload +period_ns=0.7407 \
	  > $(GATED_MUTANTS)/11/workload.log 2>&1 || true
	grep -m1 'BENCH FAIL workload at .* CRC error on the link' $(GATED_MUTANTS)/11/workload.log \
	  || { tail -5 $(GATED_MUTANTS)/11/workload.log; echo "FAIL: the workload run missed mutant 11"; exit 1; }
	$(call gated_mutant,14,cce_dirty_queue.sv,/cce_sram_128x64 u_ring1 (/$(comma)/);/ s/(test_enable)/(1'"'"'b0)/)
	! $(clock_gate_shift) --replace rtl/cce_dirty_queue.sv=$(GATED_MUTANTS)/14/cce_dirty_queue.sv \
	  --out $(GATED_MUTANTS)/14/shift > $(GATED_MUTANTS)/14/shift.txt
	grep '^FAIL u_dirty_queue.u_ring1.u_read_gate: ' $(GATED_MUTANTS)/14/shift.txt \
	  || { cat $(GATED_MUTANTS)/14/shift.txt; echo "FAIL: the shift run missed mutant 14"; exit 1; }
	$(call gated_mutant,100,cce_ack_parser.sv,/cce_clock_gate u_ack_gate (/$(comma)/);/ s/(check_valid || !rst_n)/(1'"'"'b1)/)
	! $(gate_activity) --replace rtl/cce_ack_parser.sv=$(GATED_MUTANTS)/100/cce_ack_parser.sv \
	  --out $(GATED_MUTANTS)/100/activity > $(GATED_MUTANTS)/100/activity.txt
	grep '^FAIL u_ack_parser.u_ack_gate: enabled on every edge' $(GATED_MUTANTS)/100/activity.txt \
	  || { tail -5 $(GATED_MUTANTS)/100/activity.txt; echo "FAIL: the gate activity run missed mutant 100"; exit 1; }
	@echo "the ring burst, workload, shift and gate activity runs fail on mutants 3, 11, 14 and 100, as expected"

# the core and link reset runs of the testbench from random two-state starts of the block, on the RTL and on the
# synthesized netlist, whose gated registers must take their reset values on gated edges
RESET_STARTS := $(TESTS_BUILD)/reset_starts
RESET_SEEDS ?= 1 2 3 4

.PHONY: reset-starts

reset-starts:
	@mkdir -p $(RESET_STARTS)
	models=$$(python3 -c 'import sys; sys.path.insert(0, "scripts"); import cell_models; print(cell_models.build("build/measure/cells"))') \
	  || exit 1; \
	{ echo "--timescale 1ns/1ps"; echo "-v $$models"; for file in $(TESTS_BENCH_FILES) $(RTL_FILES); do echo $$file; done; } \
	  > $(RESET_STARTS)/rtl.f; \
	{ echo "--timescale 1ns/1ps"; echo "-v $$models"; echo $(NETLIST); for file in $(TESTS_BENCH_FILES); do echo $$file; done; } \
	  > $(RESET_STARTS)/netlist.f
	status=0; \
	for design in rtl netlist; do \
	  if [ $$design = netlist ] && [ ! -f $(NETLIST) ]; then echo "netlist: FAIL, no netlist at $(NETLIST)"; status=1; continue; fi; \
	  for test in core_reset link_reset; do for seed in $(RESET_SEEDS); do \
	    log=$(RESET_STARTS)/$$design.$$test.$$seed.log; \
	    $(call simulate_random,$(RESET_STARTS)/$$design.f,$(TESTS_BENCH_TOP),$$seed,maglic_cce) +test=$$test \
	      +period_ns=0.7407 > $$log 2>&1; \
	    if [ $$? = 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	      echo "$$design $$test seed $$seed: PASS"; \
	    else \
	      echo "$$design $$test seed $$seed: FAIL ($$log)"; grep -m3 'BENCH FAIL' $$log; status=1; \
	    fi; \
	  done; done; \
	done; \
	exit $$status
