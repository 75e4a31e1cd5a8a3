[options]
mode prove
depth 8

[engines]
smtbmc yices

[script]
read_slang cce_clock_gate.sv cce_sram_128x64.sv cce_release_gate.sv fakeregfile_128x64.sv release_gate_window_proof.sv --top release_gate_window_proof

# the frontend gives each gate's latch an unknown input while the latch is closed, where it is never seen. it is set
# to the open input, since it would otherwise become a free load enable below.
opt_expr -mux_undef t:$dlatch %ci*:+[D,Y] t:$mux %i
setundef -undriven -anyseq
prep -top release_gate_window_proof

# every register and macro port behind a clock gate is moved to the core clock with the gate's enable as its load
# enable, which is what the gate's latch and AND give when the enable settles within the cycle (clock_gate.sby
# proves it of the model). the proof then keeps one step per core cycle. a gate left over would clock its registers
# in every step, so no latch may remain, and no load enable may depend on the clock.
flatten
formalff -declockgate
opt_clean
select -assert-none t:$dlatch
select -assert-none t:$dffe t:$mem_v2 %u %x:+[EN,WR_EN] t:$dffe t:$mem_v2 %u %d %ci*:-$ff,$dff,$dffe,$sdff,$sdffe,$mem_v2 w:clk %i

[files]
tests/release_gate/cce_clock_gate.sv
rtl/cce_sram_128x64.sv
rtl/cce_release_gate.sv
tests/release_gate/fakeregfile_128x64.sv
tests/release_gate/release_gate_window_proof.sv
