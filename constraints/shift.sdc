# CLK
# The tester shifts at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
source [file join [file dirname [info script]] clocks.sdc]

# MODE
# Shift mode: the TAP holds test mode high.
set_case_analysis 1 [get_pins u_tap.*test_mode_drv/Y]

source [file join [file dirname [info script]] ports.sdc]

source [file join [file dirname [info script]] derates.sdc]
