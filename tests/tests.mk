# release 1.1's RTL, every file an exact copy of rtl/ at the release commit 1495179 (git show 1495179:rtl/NAME),
# in that release's compile order, and the runs and proofs that use it
RELEASE_11 := tests/release-1.1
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
	@mkdir -p $(LOOKUP_RELEASE)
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
