include = ["signoff/cim_matcher.limits.toml", "signoff/cim_matcher.power.toml", "signoff/cim_matcher.common.toml"]
design = "design.json"
patience = 3

# The specification's 850 MHz grade, on the layout made against the 1 GHz
# constraints.
# MODES
# CIM_GRADE picks the grade's period and port budgets in the constraints.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CIM_GRADE = "850" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CIM_GRADE = "850" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CIM_GRADE = "850" }

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { CIM_GRADE = "850" }

# MACRO CLOCK GATE FAULTS
# They do not depend on the clock, so they stand in this configuration only.
# Each fault holds one macro's clock gate closed in the built final DEF
# (ENA onto a tie-low net, tests/faults/macro_gate_fault.py). March C- must
# then fail at that macro: sign-off's gate-level mbist run fails, and the
# own record check (tests/faults/faults.mk) names the macro from
# MBIST_STATUS. A gate-level sign-off run took about an hour here, so
# those three run with the release bars only.
[[fault]]
name = "bank3_gate_closed"
build = "python3 tests/faults/macro_gate_fault.py --def build/cim_matcher/6_final.def --macro 'g_bank[3]'"
fails = "gatesim:final/test=mbist"
needs = ["build/cim_matcher/6_final.def", "build/cim_matcher/synth/cim_matcher.v"]
release = true

[[fault]]
name = "bank3_gate_closed_record"
build = "python3 tests/faults/macro_gate_fault.py --def build/cim_matcher/6_final.def --macro 'g_bank[3]'"
command = "make mbist-record RECORD_DEF=build/cim_matcher/6_final.def"
says = "MBIST fail record: g_bank[3] bank 3"
needs = ["build/cim_matcher/6_final.def"]

[[fault]]
name = "ring0_gate_closed"
build = "python3 tests/faults/macro_gate_fault.py --def build/cim_matcher/6_final.def --macro 'g_lane[0]'"
fails = "gatesim:final/test=mbist"
needs = ["build/cim_matcher/6_final.def", "build/cim_matcher/synth/cim_matcher.v"]
release = true

[[fault]]
name = "ring0_gate_closed_record"
build = "python3 tests/faults/macro_gate_fault.py --def build/cim_matcher/6_final.def --macro 'g_lane[0]'"
command = "make mbist-record RECORD_DEF=build/cim_matcher/6_final.def"
says = "MBIST fail record: g_lane[0] lane ring 0"
needs = ["build/cim_matcher/6_final.def"]

[[fault]]
name = "context_gate_closed"
build = "python3 tests/faults/macro_gate_fault.py --def build/cim_matcher/6_final.def --macro u_reassembly.u_context_sram"
fails = "gatesim:final/test=mbist"
needs = ["build/cim_matcher/6_final.def", "build/cim_matcher/synth/cim_matcher.v"]
release = true

[[fault]]
name = "context_gate_closed_record"
build = "python3 tests/faults/macro_gate_fault.py --def build/cim_matcher/6_final.def --macro u_reassembly.u_context_sram"
command = "make mbist-record RECORD_DEF=build/cim_matcher/6_final.def"
says = "MBIST fail record: u_reassembly context SRAM"
needs = ["build/cim_matcher/6_final.def"]
