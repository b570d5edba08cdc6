include = "signoff/mayenne_eco4.limits.toml"
design = "build/mayenne_eco4/design.json"

[files]
synth = "build/mayenne_eco4/synth/mayenne.v"
def = "build/mayenne_eco4/flow/12_final.def"
gds = "build/mayenne_eco4/flow/12_final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/mayenne_eco4_func.sdc"]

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

# Spare cells (spare_r*_c*_*) need no [[allow]]: their outputs have no net, so the structure
# check finds no constant output, unread input or undriven net among them, and an allow that
# matches no finding fails. Their flops' tied-off clocks are left to the flow's own check.

# Memories

[[macro]]
name = "fakeram_256x128"

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched after placement"

# Crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_framer*.u_fifo.write_code*"]
reason = "crossing FIFO write pointer, Gray coded, into the link clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_framer*.u_fifo.read_code*"]
gated_by = ["u_framer*.link_stale"]
reason = "crossing FIFO read pointer, Gray coded, into the core clock, its synchronizer cleared until the link side is seen in reset"

[[crossing]]
scheme = "qualified"
from = ["u_framer*.u_fifo.g_entry*"]
reason = "crossing FIFO storage, read through a mux that the synchronized write pointer qualifies"

[[crossing]]
scheme = "synchroniser"
from = ["u_framer*.u_handshake.ack*"]
gated_by = ["u_framer*.link_stale"]
reason = "mode handshake acknowledge into the core clock, its synchronizer cleared until the link side is seen in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_framer*.link_in_reset*"]
reason = "link half of a port's reset into the core clock, which holds the port's core side until the link side is reset"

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

# Supply feed for the drop analysis: the chip's bumps, not the whole length of the M9 pins.
# We take a staggered bump array with 16 um pads, each rail's bumps 50 um apart in rows 50 um
# apart, and feed every M9 stripe of the rail under a pad at three points across the pad.
# The bump plan of the chip replaces these points once it is known. The table below is
# written by scripts/bump_feed.py from the routed DEF of this level.

[power]
sources.VDD = [
    ["M9", 25.38, 24.0], ["M9", 25.38, 30.0], ["M9", 25.38, 36.0], ["M9", 68.58, 24.0],
    ["M9", 68.58, 30.0], ["M9", 68.58, 36.0], ["M9", 79.38, 24.0], ["M9", 79.38, 30.0],
    ["M9", 79.38, 36.0], ["M9", 122.58, 24.0], ["M9", 122.58, 30.0], ["M9", 122.58, 36.0],
    ["M9", 176.58, 24.0], ["M9", 176.58, 30.0], ["M9", 176.58, 36.0], ["M9", 46.98, 74.0],
    ["M9", 46.98, 80.0], ["M9", 46.98, 86.0], ["M9", 57.78, 74.0], ["M9", 57.78, 80.0],
    ["M9", 57.78, 86.0], ["M9", 100.98, 74.0], ["M9", 100.98, 80.0], ["M9", 100.98, 86.0],
    ["M9", 144.18, 74.0], ["M9", 144.18, 80.0], ["M9", 144.18, 86.0], ["M9", 154.98, 74.0],
    ["M9", 154.98, 80.0], ["M9", 154.98, 86.0], ["M9", 25.38, 124.0], ["M9", 25.38, 130.0],
    ["M9", 25.38, 136.0], ["M9", 68.58, 124.0], ["M9", 68.58, 130.0], ["M9", 68.58, 136.0],
    ["M9", 79.38, 124.0], ["M9", 79.38, 130.0], ["M9", 79.38, 136.0], ["M9", 122.58, 124.0],
    ["M9", 122.58, 130.0], ["M9", 122.58, 136.0], ["M9", 176.58, 124.0], ["M9", 176.58, 130.0],
    ["M9", 176.58, 136.0],
]
sources.VSS = [
    ["M9", 52.38, 24.0], ["M9", 52.38, 30.0], ["M9", 52.38, 36.0], ["M9", 95.58, 24.0],
    ["M9", 95.58, 30.0], ["M9", 95.58, 36.0], ["M9", 106.38, 24.0], ["M9", 106.38, 30.0],
    ["M9", 106.38, 36.0], ["M9", 149.58, 24.0], ["M9", 149.58, 30.0], ["M9", 149.58, 36.0],
    ["M9", 19.98, 74.0], ["M9", 19.98, 80.0], ["M9", 19.98, 86.0], ["M9", 30.78, 74.0],
    ["M9", 30.78, 80.0], ["M9", 30.78, 86.0], ["M9", 73.98, 74.0], ["M9", 73.98, 80.0],
    ["M9", 73.98, 86.0], ["M9", 117.18, 74.0], ["M9", 117.18, 80.0], ["M9", 117.18, 86.0],
    ["M9", 127.98, 74.0], ["M9", 127.98, 80.0], ["M9", 127.98, 86.0], ["M9", 171.18, 74.0],
    ["M9", 171.18, 80.0], ["M9", 171.18, 86.0], ["M9", 181.98, 74.0], ["M9", 181.98, 80.0],
    ["M9", 181.98, 86.0], ["M9", 52.38, 124.0], ["M9", 52.38, 130.0], ["M9", 52.38, 136.0],
    ["M9", 95.58, 124.0], ["M9", 95.58, 130.0], ["M9", 95.58, 136.0], ["M9", 106.38, 124.0],
    ["M9", 106.38, 130.0], ["M9", 106.38, 136.0], ["M9", 149.58, 124.0], ["M9", 149.58, 130.0],
    ["M9", 149.58, 136.0],
]
# The hub top keeps its routing order and place to the block: the ports, their places and
# order, and the outline stay as in release 1.5, while the cells are laid out afresh

[frozen]
start = "build/mayenne_eco2/flow/14_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.9 repairs release 1.5's RTL and is a drop-in for it in the hub top, so it keeps release 1.5's ports, pin places, pin order and outline, around a new layout of the repaired RTL"

# Power on the sign-off workload: release 1.5's bar of 55.0 mW, with the macro and clock shares
# recorded

[[goal]]
figure = "power_mw"
max = 55.0

[[goal]]
figure = "macro_power_mw"

[[goal]]
figure = "clock_power_mw"
