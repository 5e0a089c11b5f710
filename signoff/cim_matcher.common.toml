# Shared by the sign-off configurations of both grades: the layout, the
# macros, scan, crossings and structure.
[files]
synth = "build/cim_matcher/synth/cim_matcher.v"
def = "build/cim_matcher/6_final.def"
gds = "build/cim_matcher/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock-gate branches"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and their lockup latches are inserted by the layout flow after placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the block's reset pin, which reaches only the two-flop synchronizer in cim_reset: asserted asynchronously there and released through it; the reset stages and the stream port gates sample its output at clk edges"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift", "capture", "mbist"]
reason = "the same reset synchronizer in the test modes, whose flops are not scanned"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 asynchronous TAP reset; the standard has TMS high while trst_n is released, so the controller stays in Test-Logic-Reset whatever tck edge meets the release. In clk it reaches only a two-flop reset synchronizer in cim_reset, asserted asynchronously and released through it, which tells the report unit a reset at power-up"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_run_reg", "u_tap.bist_select_reg"]
reason = "MBIST control from the TAP reaches clk through cim_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.test_mode_reg"]
to = ["u_reset.u_test_mode_sync.stage"]
reason = "test mode reaches the functional hold-off and the exit reset through cim_sync"

[[crossing]]
scheme = "static"
from = ["u_tap.chain_bypass_reg"]
to = ["scan_out"]
reason = "the chain bypass mask is loaded through the TAP before shifting starts and held while the chains shift"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_scan_bypass.g_chain[*].bypass_q"]
modes = ["func", "capture", "mbist"]
reason = "outside shift the tester holds scan_in still, and the bypass flops feed only scan_out"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done"]
to = ["u_tap.u_done_sync.stage"]
reason = "MBIST done reaches tck through cim_sync; it comes straight from a flop"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_done_seen"]
to = ["u_mbist.u_done_seen_sync.stage"]
reason = "the TAP's echo of the synchronized done reaches clk through cim_sync; it comes straight from a flop"

[[crossing]]
scheme = "qualified"
from = ["g_bank[*].u_bank.u_sram.u_collar.bist_fail", "g_bank[*].u_bank.u_sram.u_collar.bist_fail_addr", "g_lane[*].u_lane.u_ring_sram.u_collar.bist_fail", "g_lane[*].u_lane.u_ring_sram.u_collar.bist_fail_addr", "u_reassembly.u_context_sram.u_collar.bist_fail", "u_reassembly.u_context_sram.u_collar.bist_fail_addr"]
to = ["u_tap.dr_shift"]
reason = "fail flags and first failing addresses are stable from before done rises until the TAP has seen done fall, and the TAP captures them only while the synchronized done is high"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axis_tlast"]
reason = "the port carries the classifier's segment end for the neighbour's framing only; the block parses by handshake lengths"
