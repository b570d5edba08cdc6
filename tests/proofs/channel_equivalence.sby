# Stream channel against one mutant (PROOF_RTL: the level's RTL, PROOF_MUTANT: the mutant, renamed)
[tasks]
m30 equal induct
m41 equal induct
m45 equal induct
m53 equal induct
control equal
reach30 reach
reach41 reach
reach45 reach
reach53 reach

[options]
equal: mode prove
reach: mode cover
multiclock on
induct: depth 6
control: depth 24
reach: depth 40

[engines]
smtbmc yices

[script]
read_verilog -formal formal_clock_source.v
m30: read_slang -D MUTANT_30 --top channel_equivalence stream_channel.v stream_channel_mutant.v clock_gate.v sram_256x256.v ICGx2_ASAP7_75t_L.v fakeram7_256x256_free.sv stream_reader.sv channel_equivalence.sv
m41: read_slang -D MUTANT_41 --top channel_equivalence stream_channel.v stream_channel_mutant.v clock_gate.v sram_256x256.v ICGx2_ASAP7_75t_L.v fakeram7_256x256_free.sv stream_reader.sv channel_equivalence.sv
m45: read_slang -D MUTANT_45 --top channel_equivalence stream_channel.v stream_channel_mutant.v clock_gate.v sram_256x256.v ICGx2_ASAP7_75t_L.v fakeram7_256x256_free.sv stream_reader.sv channel_equivalence.sv
m53: read_slang -D MUTANT_53 --top channel_equivalence stream_channel.v stream_channel_mutant.v clock_gate.v sram_256x256.v ICGx2_ASAP7_75t_L.v fakeram7_256x256_free.sv stream_reader.sv channel_equivalence.sv
control: read_slang --top channel_equivalence stream_channel.v stream_channel_mutant.v clock_gate.v sram_256x256.v ICGx2_ASAP7_75t_L.v fakeram7_256x256_free.sv stream_reader.sv channel_equivalence.sv
reach30: read_slang -D MUTANT_30 -D COVERS --top channel_equivalence stream_channel.v stream_channel_mutant.v clock_gate.v sram_256x256.v ICGx2_ASAP7_75t_L.v fakeram7_256x256_free.sv stream_reader.sv channel_equivalence.sv
reach41: read_slang -D MUTANT_41 -D COVERS --top channel_equivalence stream_channel.v stream_channel_mutant.v clock_gate.v sram_256x256.v ICGx2_ASAP7_75t_L.v fakeram7_256x256_free.sv stream_reader.sv channel_equivalence.sv
reach45: read_slang -D MUTANT_45 -D COVERS --top channel_equivalence stream_channel.v stream_channel_mutant.v clock_gate.v sram_256x256.v ICGx2_ASAP7_75t_L.v fakeram7_256x256_free.sv stream_reader.sv channel_equivalence.sv
reach53: read_slang -D MUTANT_53 -D COVERS --top channel_equivalence stream_channel.v stream_channel_mutant.v clock_gate.v sram_256x256.v ICGx2_ASAP7_75t_L.v fakeram7_256x256_free.sv stream_reader.sv channel_equivalence.sv
prep -top channel_equivalence
setundef -undriven -anyseq

[files]
formal_clock_source.v
fakeram7_256x256_free.sv
stream_reader.sv
channel_equivalence.sv
stream_channel.v $PROOF_RTL/stream_channel.v
clock_gate.v $PROOF_RTL/clock_gate.v
sram_256x256.v $PROOF_RTL/sram_256x256.v
stream_channel_mutant.v $PROOF_MUTANT
../../sim/ICGx2_ASAP7_75t_L.v
