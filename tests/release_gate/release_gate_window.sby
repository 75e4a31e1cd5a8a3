[options]
mode prove
multiclock on
depth 16

[engines]
smtbmc yices

[script]
read_verilog -formal clock_toggle.v
read_slang icg_model.sv cce_clock_gate.sv cce_sram_128x64.sv cce_release_gate.sv fakeregfile_128x64.sv release_gate_window_proof.sv --top release_gate_window_proof
proc
setundef -undriven -anyseq
prep -top release_gate_window_proof

[files]
tests/release_gate/clock_toggle.v
tests/release_gate/icg_model.sv
rtl/cce_clock_gate.sv
rtl/cce_sram_128x64.sv
rtl/cce_release_gate.sv
tests/release_gate/fakeregfile_128x64.sv
tests/release_gate/release_gate_window_proof.sv
