# CLK
source [file join [file dirname [info script]] grade.sdc]
create_clock -name clk -period $clk_period [get_ports clk]
source [file join [file dirname [info script]] clocks.sdc]

# MODE
# Functional mode: the TAP holds test mode low.
set_case_analysis 0 [get_pins u_tap.*test_mode_drv/Y]
# Functional mode: the TAP holds BIST select low.
set_case_analysis 0 [get_pins u_tap.*bist_select_drv/Y]
# Functional mode: the tester holds scan_en low.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]

# SCAN PORTS
# In functional mode scan_in is held still, and the bypass flops and scan
# inputs that it reaches feed no functional path.
set_false_path -from [get_ports {scan_in[*]}]
# In functional mode nothing samples scan_out.
set_false_path -to [get_ports {scan_out[*]}]

source [file join [file dirname [info script]] derates.sdc]
