# CLK
# Launch-off-capture: both edges at the functional period.
source [file join [file dirname [info script]] grade.sdc]
create_clock -name clk -period $clk_period [get_ports clk]
source [file join [file dirname [info script]] clocks.sdc]

# MODE
# Capture mode: the TAP holds test mode high.
set_case_analysis 1 [get_pins u_tap.*test_mode_drv/Y]
# Capture mode: the tester holds scan_en low between the shifts.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]

# SCAN PORTS
# In capture the tester holds scan_in still, so the bypass flops take no
# timed value.
set_false_path -from [get_ports {scan_in[*]}]
# In capture the tester does not sample scan_out, which changes only in shift.
set_false_path -to [get_ports {scan_out[*]}]

source [file join [file dirname [info script]] derates.sdc]
