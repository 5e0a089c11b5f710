include = ["signoff/cim_matcher_1ghz.limits.toml", "signoff/cim_matcher.power.toml", "signoff/cim_matcher.common.toml"]
# The design description with clk at 1.0 ns, so that the power workload
# runs at the grade's period; make writes it from design.json.
design = "build/signoff/design_1ghz.json"
patience = 3

# The 1 GHz grade, on the same layout as the 850 MHz configuration.
# MODES
# CIM_GRADE picks the grade's period and port budgets in the constraints.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CIM_GRADE = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CIM_GRADE = "1000" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CIM_GRADE = "1000" }

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { CIM_GRADE = "1000" }
