[options]
mode prove
depth 8

[engines]
smtbmc yices

[script]
read_slang cce_sram_128x64.sv cce_release_gate.sv fakeregfile_128x64.sv release_gate_window_proof.sv --top release_gate_window_proof
setundef -undriven -anyseq
prep -top release_gate_window_proof

[files]
rtl/cce_sram_128x64.sv
rtl/cce_release_gate.sv
tests/release_gate/fakeregfile_128x64.sv
tests/release_gate/release_gate_window_proof.sv
