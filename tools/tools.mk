# synthesis, layout, simulation and equivalence tools
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# synthesis: $(call synthesize,NETLIST,REPORTS,BANKS,SOURCES), and the summary line of its log
synthesize = $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4)
synthesis_summary = grep -E 'FLOW-04[06]' $(1)

# one layout stage: $(call layout,SCRIPT)
layout = $(PNR) -exit $(1)

# timer settings of the layout tool's own, sourced by the stages that are judged against the sign-off's timer
timing_settings := tools/timing.tcl

# simulation: $(call simulate,FILE_LIST,TOP,SEED)
simulate = $(SIM) sim -f $(1) --top $(2) --seed $(3)

# simulation from a random two-state start of one module: $(call simulate_random,FILE_LIST,TOP,SEED,MODULE)
simulate_random = $(SIM) sim -f $(1) --top $(2) --seed $(3) --threads 1 --two-state=random:$(3) --two-state-module $(4)

# equivalence: $(call prove,JOB)
prove = $(EQUIV) --config $(1)

# the layout tool's log lines of hold repair, which the hold-buffer report counts against the layout
hold_repair_log := --inserted-pattern '\bRSZ-0032\] Inserted (\d+) hold buffers' \
  --resized-pattern '\bRSZ-0132\] Resized (\d+) instances'
