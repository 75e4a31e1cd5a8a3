[options]
mode prove
depth 4
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -formal formal_clock.v
read_slang cce_clock_gate.sv clock_gate_proof.sv --top clock_gate_proof
proc
prep -top clock_gate_proof

[files]
tests/release_gate/formal_clock.v
tests/release_gate/cce_clock_gate.sv
tests/release_gate/clock_gate_proof.sv
