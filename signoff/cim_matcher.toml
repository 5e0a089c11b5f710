include = ["signoff/cim_matcher.limits.toml", "signoff/cim_matcher.power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/cim_matcher/synth/cim_matcher.v"
def = "build/eco_metal/6_final.def"
gds = "build/eco_metal/6_final.gds"

# METAL-ONLY ECO
# The final layout is release 2.0's routed database, rebuilt from its
# commit, with the macro clock gates' enables moved onto the macros' chip
# enables (flow/eco_metal.tcl). Only wires and connections may change.
[frozen]
start = "build/base/src/build/cim_matcher/6_final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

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
reason = "the block's reset pin, released through the two-flop synchronizer in cim_reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift", "capture", "mbist"]
reason = "the same reset synchronizer in the test modes, whose flops are not scanned"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 asynchronous TAP reset; the standard has TMS high while trst_n is released, so the controller stays in Test-Logic-Reset whatever tck edge meets the release"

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
scheme = "qualified"
from = ["g_bank[*].u_bank.u_sram.u_collar.bist_fail", "g_bank[*].u_bank.u_sram.u_collar.bist_fail_addr", "g_lane[*].u_lane.u_ring_sram.u_collar.bist_fail", "g_lane[*].u_lane.u_ring_sram.u_collar.bist_fail_addr", "u_reassembly.u_context_sram.u_collar.bist_fail", "u_reassembly.u_context_sram.u_collar.bist_fail_addr"]
to = ["u_tap.dr_shift"]
reason = "fail flags and first failing addresses are stable before done rises, and the TAP captures them only once the synchronized done is high"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axis_tlast"]
reason = "the port carries the classifier's segment end for the neighbour's framing only; the block parses by handshake lengths"

# MACRO CLOCK GATE FAULTS
# Each fault holds one macro's clock gate closed in the built final DEF
# (ENA onto a tie-low net, tests/faults/macro_gate_fault.py). March C- must
# then fail at that macro: sign-off's gate-level mbist run fails, and the
# own record check (tests/faults/faults.mk) names the macro from
# MBIST_STATUS. A gate-level sign-off run took about an hour here, so
# those three run with the release bars only.
[[fault]]
name = "bank3_gate_closed"
build = "python3 tests/faults/macro_gate_fault.py --def build/eco_metal/6_final.def --macro 'g_bank[3]'"
fails = "gatesim:final/test=mbist"
needs = ["build/eco_metal/6_final.def", "build/cim_matcher/synth/cim_matcher.v"]
release = true

[[fault]]
name = "bank3_gate_closed_record"
build = "python3 tests/faults/macro_gate_fault.py --def build/eco_metal/6_final.def --macro 'g_bank[3]'"
command = "make mbist-record RECORD_DEF=build/eco_metal/6_final.def"
says = "MBIST fail record: g_bank[3] bank 3"
needs = ["build/eco_metal/6_final.def"]

[[fault]]
name = "ring0_gate_closed"
build = "python3 tests/faults/macro_gate_fault.py --def build/eco_metal/6_final.def --macro 'g_lane[0]'"
fails = "gatesim:final/test=mbist"
needs = ["build/eco_metal/6_final.def", "build/cim_matcher/synth/cim_matcher.v"]
release = true

[[fault]]
name = "ring0_gate_closed_record"
build = "python3 tests/faults/macro_gate_fault.py --def build/eco_metal/6_final.def --macro 'g_lane[0]'"
command = "make mbist-record RECORD_DEF=build/eco_metal/6_final.def"
says = "MBIST fail record: g_lane[0] lane ring 0"
needs = ["build/eco_metal/6_final.def"]

[[fault]]
name = "context_gate_closed"
build = "python3 tests/faults/macro_gate_fault.py --def build/eco_metal/6_final.def --macro u_reassembly.u_context_sram"
fails = "gatesim:final/test=mbist"
needs = ["build/eco_metal/6_final.def", "build/cim_matcher/synth/cim_matcher.v"]
release = true

[[fault]]
name = "context_gate_closed_record"
build = "python3 tests/faults/macro_gate_fault.py --def build/eco_metal/6_final.def --macro u_reassembly.u_context_sram"
command = "make mbist-record RECORD_DEF=build/eco_metal/6_final.def"
says = "MBIST fail record: u_reassembly context SRAM"
needs = ["build/eco_metal/6_final.def"]
