# CLK
# The tester shifts at 100 MHz.
source [file join [file dirname [info script]] grade.sdc]
create_clock -name clk -period $shift_period [get_ports clk]
source [file join [file dirname [info script]] clocks.sdc]

# MODE
# Shift mode: the TAP holds test mode high.
set_case_analysis 1 [get_pins u_tap.*test_mode_drv/Y]

source [file join [file dirname [info script]] ports.sdc]

# BYPASS MASK
# The TAP loads the chain bypass mask before shifting starts, and the mask
# holds still while the chains shift, so its paths through the bypass muxes
# to scan_out carry no timing in this mode. The crossing bound from tck to
# clk would otherwise hold them to one clk period against the 4 ns output
# delay of the scan ports.
set_false_path -from [get_cells {u_tap.chain_bypass_reg*}] -to [get_ports {scan_out[*]}]

source [file join [file dirname [info script]] derates.sdc]
