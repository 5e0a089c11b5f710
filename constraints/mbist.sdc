# CLK
source [file join [file dirname [info script]] grade.sdc]
create_clock -name clk -period $clk_period [get_ports clk]
source [file join [file dirname [info script]] clocks.sdc]

# MODE
# Memory BIST: the TAP holds BIST select high, so the collars own every
# macro port.
set_case_analysis 1 [get_pins u_tap.*bist_select_drv/Y]

source [file join [file dirname [info script]] ports.sdc]

# SCAN PORTS
# During memory BIST scan_en stays low and never switches, so no path from
# it is timed.
set_false_path -from [get_ports scan_en]
# During memory BIST the tester leaves scan_in idle.
set_false_path -from [get_ports {scan_in[*]}]
# During memory BIST the tester does not sample scan_out.
set_false_path -to [get_ports {scan_out[*]}]

source [file join [file dirname [info script]] derates.sdc]
