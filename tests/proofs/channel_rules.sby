# Rules of the stream channel on the design alone (PROOF_RTL: the level's RTL)
[tasks]
unreported proof
owed proof
reach

[options]
proof: mode prove
reach: mode cover
multiclock on
owed: depth 6
reach: depth 40

[engines]
unreported: abc pdr
owed: smtbmc yices
reach: smtbmc yices

[script]
read_verilog -formal formal_clock_source.v
unreported: read_slang -D UNREPORTED_WITHIN_THREE --top channel_rules stream_channel.v clock_gate.v sram_256x256.v ICGx2_ASAP7_75t_L.v fakeram7_256x256_free.sv stream_reader.sv channel_rules.sv
owed: read_slang -D NO_LONE_WRITE_WHILE_OWED -D OWED_INVARIANTS --top channel_rules stream_channel.v clock_gate.v sram_256x256.v ICGx2_ASAP7_75t_L.v fakeram7_256x256_free.sv stream_reader.sv channel_rules.sv
reach: read_slang -D COVERS --top channel_rules stream_channel.v clock_gate.v sram_256x256.v ICGx2_ASAP7_75t_L.v fakeram7_256x256_free.sv stream_reader.sv channel_rules.sv
prep -top channel_rules
setundef -undriven -anyseq

[files]
formal_clock_source.v
fakeram7_256x256_free.sv
stream_reader.sv
channel_rules.sv
stream_channel.v $PROOF_RTL/stream_channel.v
clock_gate.v $PROOF_RTL/clock_gate.v
sram_256x256.v $PROOF_RTL/sram_256x256.v
../../sim/ICGx2_ASAP7_75t_L.v
