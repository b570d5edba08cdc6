# The reader that the channel proofs assume, held against pacing_core (PROOF_RTL: the level's RTL)
[options]
mode prove
depth 6
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -formal formal_clock_source.v
read_slang --ignore-assertions --top pacing_reads pacing_core.v pace_state.v repacer.v slot_allocator.v training_sequencer.v clock_gate.v ICGx2_ASAP7_75t_L.v stream_reader.sv pacing_reads.sv
read_verilog -formal pacing_reads_check.v
prep -top pacing_reads_check

[files]
formal_clock_source.v
stream_reader.sv
pacing_reads.sv
pacing_reads_check.v
pacing_core.v $PROOF_RTL/pacing_core.v
pace_state.v $PROOF_RTL/pace_state.v
repacer.v $PROOF_RTL/repacer.v
slot_allocator.v $PROOF_RTL/slot_allocator.v
training_sequencer.v $PROOF_RTL/training_sequencer.v
clock_gate.v $PROOF_RTL/clock_gate.v
../../sim/ICGx2_ASAP7_75t_L.v
