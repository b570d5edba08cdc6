include = "signoff/mayenne.limits.toml"
design = "design.json"

[files]
synth = "build/synth/mayenne.v"
def = "build/flow/10_final.def"
gds = "build/flow/10_final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/mayenne_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mayenne_shift.sdc"]

# Functional pins while the chains shift: the tester holds and observes them on
# scan_clk, with the budget of the scan pins against the registers' mean clock arrival

[[timing.port]]
name = ["ing_*", "rsp_*", "tx0_*", "tx1_*", "phy0_*", "phy1_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Memories

[[macro]]
name = "fakeram_256x128"

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched after placement"

# Clock gates

[[allow]]
what = "latch"
names = ["*.enable_latched*"]
reason = "the enable latch of each clock gate, open while its clock is low"

# Crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_framer*.u_fifo.write_code*"]
reason = "crossing FIFO write pointer, Gray coded, into the link clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_framer*.u_fifo.read_code*"]
reason = "crossing FIFO read pointer, Gray coded, into the core clock"

[[crossing]]
scheme = "qualified"
from = ["u_framer*.u_fifo.g_entry*"]
reason = "crossing FIFO storage, read through a mux that the synchronized write pointer qualifies"

[[crossing]]
scheme = "synchroniser"
from = ["u_framer*.u_handshake.ack*"]
reason = "mode handshake acknowledge into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_pacing.g_port*.u_sequencer.mode_req*"]
reason = "mode handshake request into the link clock"

[[crossing]]
scheme = "qualified"
from = ["u_pacing.g_port*.u_sequencer.mode_value*", "u_pacing.g_port*.u_sequencer.mode_lanes*", "u_pacing.g_port*.u_sequencer.mode_cds_blocks*"]
reason = "mode, lane count and CDS count, held while the request is up and taken on the synchronized request's rising edge"

[[crossing]]
scheme = "synchroniser"
from = ["phy0_lock", "phy0_switch_done", "phy1_lock", "phy1_switch_done"]
reason = "PHY status pins, asynchronous to the core clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lnk0_rst_n", "lnk1_rst_n"]
modes = ["func"]
reason = "reset pins, asserted asynchronously and released through reset synchronizers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lnk0_rst_n", "lnk1_rst_n"]
modes = ["shift"]
reason = "in shift mode test_mode holds every synchronized reset released"
