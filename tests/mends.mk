# release 3.1's RTL, every file an exact copy of rtl/ at commit 2a76518 (git show 2a76518:rtl/NAME), before the four mends
RELEASE_31 := tests/release-3.1
RELEASE_31_FILES := $(addprefix $(RELEASE_31)/,$(notdir $(RTL_FILES)))

# release 4.0's RTL, every file an exact copy of rtl/ at commit 751e1be (git show 751e1be:rtl/NAME), which sends the
# start record of an epoch again in the same epoch
RELEASE_40 := tests/release-4.0
RELEASE_40_FILES := $(addprefix $(RELEASE_40)/,$(notdir $(RTL_FILES)))

# the runs of the four faults found at the ports of release 3.1, which must pass on the work tree's RTL with 2 and 4
# banks and fail on release 3.1's RTL, each with its own lines
MENDS_BUILD := $(TESTS_BUILD)/mends
MEND_TESTS := mirror_restart epoch_alias lookup_order read_rate
MEND_BANKS := 2 4
mend_lines_mirror_restart := 'mirror link restart: .* descriptors held'
mend_lines_epoch_alias := 'epoch alias (3a): ' 'epoch alias (3b): '
mend_lines_lookup_order := 'lookup overtaken: descriptor of line 885 ' 'lookup overtaken with CONTROL.0 at 0: 10 of 10 '
mend_lines_read_rate := 'reads at less than one per cycle: '

# the runs of the copy of a start record that reaches the mirror after its link restarted, which must pass on the
# work tree's RTL with 2 and 4 banks and fail on release 4.0's RTL, each with its own lines
MEND_TESTS_40 := start_copy start_copy_resume
mend_lines_start_copy := 'start copy: ACKED_SEQ reads .* past records that the mirror does not hold' \
  'start copy: replication stopped, .* descriptors held'
mend_lines_start_copy_resume := 'start copy with resume: replication stopped, .* descriptors held .* the mirror of epoch .* waits for record 21 and ACKED_SEQ reads 23'

.PHONY: mend-tests

# the bench overrides no parameter, so the top is copied with its BANKS default changed and the bench is told by a
# define
define mend_files
	@mkdir -p $(MENDS_BUILD)
	models=$$(python3 -c 'import sys; sys.path.insert(0, "scripts"); import cell_models; print(cell_models.build("build/measure/cells"))') \
	  || exit 1; \
	for design in rtl release-3.1 release-4.0; do for banks in $(MEND_BANKS); do \
	  folder=$(MENDS_BUILD)/$$design.$$banks; \
	  mkdir -p $$folder; \
	  case $$design in \
	    rtl) sources="$(RTL_FILES)";; \
	    release-3.1) sources="$(RELEASE_31_FILES)";; \
	    release-4.0) sources="$(RELEASE_40_FILES)";; \
	  esac; \
	  top=$$(echo $$sources | tr ' ' '\n' | grep '/maglic_cce.sv$$'); \
	  sed "s/^  parameter int BANKS = 2,$$/  parameter int BANKS = $$banks,/" $$top > $$folder/maglic_cce.sv; \
	  grep -q "^  parameter int BANKS = $$banks,$$" $$folder/maglic_cce.sv || { echo "FAIL: no BANKS parameter in $$top"; exit 1; }; \
	  { echo "--timescale 1ns/1ps"; echo "+define+CCE_BANKS=$$banks"; echo "-v $$models"; \
	    for file in $(TESTS_BENCH_FILES) $$sources; do \
	      if [ $$file = $$top ]; then echo $$folder/maglic_cce.sv; else echo $$file; fi; \
	    done; } > $$folder/files.f; \
	done; done
endef

# the older release's RTL must fail the test with each of its lines: $(call mend_release,TEST,RELEASE)
define mend_release
	status=0; \
	for banks in $(MEND_BANKS); do \
	  log=$(MENDS_BUILD)/release-$(2).$$banks/$(1).log; \
	  $(call simulate_random,$(MENDS_BUILD)/release-$(2).$$banks/files.f,$(TESTS_BENCH_TOP),1,maglic_cce) +test=$(1) \
	    +period_ns=0.7407 > $$log 2>&1; \
	  for line in $(mend_lines_$(1)); do \
	    grep -m1 "BENCH FAIL $(1) at .*: $$line" $$log \
	      || { tail -5 $$log; echo "FAIL: $(1) with $$banks banks passed release $(2)'s RTL without: $$line"; status=1; }; \
	  done; \
	done; \
	exit $$status

endef

mend-tests:
	$(mend_files)
	status=0; \
	for banks in $(MEND_BANKS); do for test in $(MEND_TESTS) $(MEND_TESTS_40); do \
	  log=$(MENDS_BUILD)/rtl.$$banks/$$test.log; \
	  $(call simulate_random,$(MENDS_BUILD)/rtl.$$banks/files.f,$(TESTS_BENCH_TOP),1,maglic_cce) +test=$$test \
	    +period_ns=0.7407 > $$log 2>&1; \
	  if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "$$test with $$banks banks: PASS"; \
	  else \
	    echo "$$test with $$banks banks: FAIL ($$log)"; grep -m3 'BENCH FAIL' $$log; status=1; \
	  fi; \
	done; done; \
	exit $$status
	$(foreach test,$(MEND_TESTS),$(call mend_release,$(test),3.1))
	$(foreach test,$(MEND_TESTS_40),$(call mend_release,$(test),4.0))
	@echo "the six fault runs pass with 2 and 4 banks and fail on the RTL of release 3.1 or 4.0, as expected"
