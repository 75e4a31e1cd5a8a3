# release 3.1's simplex phase, which joins the cases run of the directed bench top
SIMPLEX_BUILD := $(ECO_BUILD)/tests
SIMPLEX_NETLIST ?= $(ECO_NETLIST)
SIMPLEX_RUN := +test=cases +simplex +period_ns=0.7407
SIMPLEX_JOBS ?= 3

.PHONY: simplex simplex-verilator simplex-release simplex-gates simplex-mutants simplex-mutants-bad

# file list of the patched bench around a design: $(call simplex_files,LIST,DESIGN_FILES)
define simplex_files
	@mkdir -p $(dir $(1))
	models=$$(python3 -c 'import sys; sys.path.insert(0, "scripts"); import cell_models; print(cell_models.build("build/measure/cells"))') \
	  || exit 1; \
	{ echo "--timescale 1ns/1ps"; echo "-v $$models"; for file in $(ECO_BENCH_FILES) $(2); do echo $$file; done; } > $(1)
endef

# the run passes when it prints BENCH PASS and no BENCH FAIL: $(call simplex_verdict,LOG,DESIGN)
define simplex_verdict
	grep -m1 'simplex run:' $(1) || true
	grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1) \
	  || { grep -m5 'BENCH FAIL' $(1) || tail -5 $(1); echo "FAIL: the simplex run on $(2)"; exit 1; }
	@echo "the simplex run passes on $(2)"
endef

simplex: $(ECO_RTL_FILES) $(ECO_BENCH_FILES)
	$(call simplex_files,$(SIMPLEX_BUILD)/rtl/files.f,$(ECO_RTL_FILES))
	$(call simulate_random,$(SIMPLEX_BUILD)/rtl/files.f,$(TESTS_BENCH_TOP),1,maglic_cce) $(SIMPLEX_RUN) \
	  > $(SIMPLEX_BUILD)/rtl/run.log 2>&1 || true
	$(call simplex_verdict,$(SIMPLEX_BUILD)/rtl/run.log,the patched RTL in the simulator)

# the same run built by Verilator, as the sign-off builds the bench
simplex-verilator: $(ECO_RTL_FILES) $(ECO_BENCH_FILES)
	@mkdir -p $(SIMPLEX_BUILD)/verilator
	models=$$(python3 -c 'import sys; sys.path.insert(0, "scripts"); import cell_models; print(cell_models.build("build/measure/cells"))') \
	  || exit 1; \
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --x-initial unique --x-assign unique \
	  -j $(SIMPLEX_JOBS) --top-module $(TESTS_BENCH_TOP) -Mdir $(SIMPLEX_BUILD)/verilator/obj -o bench -v $$models \
	  $(ECO_BENCH_FILES) $(ECO_RTL_FILES) > $(SIMPLEX_BUILD)/verilator/build.log 2>&1 \
	  || { tail -20 $(SIMPLEX_BUILD)/verilator/build.log; echo "FAIL: Verilator could not build the bench"; exit 1; }
	$(SIMPLEX_BUILD)/verilator/obj/bench +verilator+seed+1 +verilator+rand+reset+2 $(SIMPLEX_RUN) \
	  > $(SIMPLEX_BUILD)/verilator/run.log 2>&1 || true
	$(call simplex_verdict,$(SIMPLEX_BUILD)/verilator/run.log,the patched RTL in Verilator)

# the patched bench on release 3.0's RTL, which has no bit 1, so the waiting descriptors never leave
simplex-release: $(ECO_BENCH_FILES)
	$(call simplex_files,$(SIMPLEX_BUILD)/release_3.0/files.f,$(RTL_FILES))
	$(call simulate_random,$(SIMPLEX_BUILD)/release_3.0/files.f,$(TESTS_BENCH_TOP),1,maglic_cce) $(SIMPLEX_RUN) \
	  > $(SIMPLEX_BUILD)/release_3.0/run.log 2>&1 || true
	grep -m1 'BENCH FAIL simplex at .* not released .* after the write was taken' $(SIMPLEX_BUILD)/release_3.0/run.log \
	  || { tail -5 $(SIMPLEX_BUILD)/release_3.0/run.log; echo "FAIL: the simplex run passed release 3.0's RTL"; exit 1; }
	@echo "the simplex run fails on release 3.0's RTL, as expected"

# gate level, on the netlist as it stands, so a missing netlist fails the run
SIMPLEX_GATES := $(SIMPLEX_BUILD)/gates/$(notdir $(patsubst %/,%,$(dir $(SIMPLEX_NETLIST))))

simplex-gates: $(ECO_BENCH_FILES)
	@test -f $(SIMPLEX_NETLIST) || { echo "FAIL: no netlist at $(SIMPLEX_NETLIST)"; exit 1; }
	$(call simplex_files,$(SIMPLEX_GATES)/files.f,$(SIMPLEX_NETLIST))
	$(call simulate_random,$(SIMPLEX_GATES)/files.f,$(TESTS_BENCH_TOP),1,maglic_cce) $(SIMPLEX_RUN) \
	  > $(SIMPLEX_GATES)/run.log 2>&1 || true
	$(call simplex_verdict,$(SIMPLEX_GATES)/run.log,$(SIMPLEX_NETLIST))

# mutants of the new logic, each a file of the patched RTL and a sed script. the one named unchanged rewrites the
# release term by De Morgan's law, so no test can fail it.
simplex_mutant_stuck_0 := cce_regs.sv s/simplex <= access_write_data\[1\];/simplex <= 1'"'"'b0;/
simplex_mutant_stuck_1 := cce_regs.sv s/simplex <= 1.b0;/simplex <= 1'"'"'b1;/;s/simplex <= access_write_data\[1\];/simplex <= 1'"'"'b1;/
simplex_mutant_reset := cce_regs.sv /^  .. simplex release/,/^  end$$/ s/if (!rst_n) begin/if (1'"'"'b0) begin/
simplex_mutant_load := cce_regs.sv /^  .. simplex release/,/^  end$$/ s/write && access_address == ADDRESS_CONTROL/write/
simplex_mutant_read_back := cce_regs.sv s/{30'"'"'d0, simplex, stream_enable}/{30'"'"'d0, 1'"'"'b0, stream_enable}/
simplex_mutant_release_term := cce_release_gate.sv s/~(head_wait\[0\] & ~simplex)/~head_wait[0]/
simplex_mutant_unchanged := cce_release_gate.sv s/~(head_wait\[0\] & ~simplex)/(~head_wait[0] | simplex)/
SIMPLEX_MUTANT_SET ?= stuck_0 stuck_1 reset load read_back release_term
SIMPLEX_MUTANTS ?= $(SIMPLEX_BUILD)/mutants

# a mutant is caught when its run prints BENCH FAIL, so a copy that does not compile or a run that ends early is
# not caught: $(call simplex_mutant,NAME)
define simplex_mutant
	@mkdir -p $(SIMPLEX_MUTANTS)/$(1)
	sed '$(wordlist 2,99,$(simplex_mutant_$(1)))' $(ECO_SOURCES)/rtl/$(firstword $(simplex_mutant_$(1))) \
	  > $(SIMPLEX_MUTANTS)/$(1)/$(firstword $(simplex_mutant_$(1)))
	! cmp -s $(ECO_SOURCES)/rtl/$(firstword $(simplex_mutant_$(1))) $(SIMPLEX_MUTANTS)/$(1)/$(firstword $(simplex_mutant_$(1))) \
	  || { echo "FAIL: mutant $(1) was not applied"; exit 1; }
	$(call simplex_files,$(SIMPLEX_MUTANTS)/$(1)/files.f,$(patsubst $(ECO_SOURCES)/rtl/$(firstword $(simplex_mutant_$(1))),$(SIMPLEX_MUTANTS)/$(1)/$(firstword $(simplex_mutant_$(1))),$(ECO_RTL_FILES)))
	$(call simulate_random,$(SIMPLEX_MUTANTS)/$(1)/files.f,$(TESTS_BENCH_TOP),1,maglic_cce) $(SIMPLEX_RUN) \
	  > $(SIMPLEX_MUTANTS)/$(1)/run.log 2>&1 || true
	if grep -q 'BENCH FAIL' $(SIMPLEX_MUTANTS)/$(1)/run.log; then \
	  echo "$(1): caught, $$(grep -m1 'BENCH FAIL' $(SIMPLEX_MUTANTS)/$(1)/run.log)"; \
	else \
	  echo "$(1): SURVIVED ($(SIMPLEX_MUTANTS)/$(1)/run.log)"; \
	fi >> $(SIMPLEX_MUTANTS)/results.txt

endef

simplex-mutants: $(ECO_RTL_FILES) $(ECO_BENCH_FILES)
	@mkdir -p $(SIMPLEX_MUTANTS)
	rm -f $(SIMPLEX_MUTANTS)/results.txt
	$(foreach name,$(SIMPLEX_MUTANT_SET),$(call simplex_mutant,$(name)))
	cat $(SIMPLEX_MUTANTS)/results.txt
	! grep -q SURVIVED $(SIMPLEX_MUTANTS)/results.txt || { echo "FAIL: a mutant of the new logic survives the simplex run"; exit 1; }
	@echo "the simplex run fails on every mutant of the new logic"

# the same check, given only the unchanged mutant, must report it surviving and fail
simplex-mutants-bad: $(ECO_RTL_FILES) $(ECO_BENCH_FILES)
	if $(MAKE) --no-print-directory simplex-mutants SIMPLEX_MUTANT_SET=unchanged SIMPLEX_MUTANTS=$(SIMPLEX_BUILD)/mutants_bad \
	  > $(SIMPLEX_BUILD)/mutants_bad.log 2>&1; then \
	  cat $(SIMPLEX_BUILD)/mutants_bad.log; echo "FAIL: the mutant check passed a mutant that changes nothing"; exit 1; fi
	grep '^unchanged: SURVIVED' $(SIMPLEX_BUILD)/mutants_bad/results.txt \
	  || { tail -5 $(SIMPLEX_BUILD)/mutants_bad.log; echo "FAIL: the mutant check did not report the unchanged mutant"; exit 1; }
	@echo "the mutant check fails on a mutant that changes nothing, as expected"
