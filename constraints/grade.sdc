# SPEED GRADE
# The grade sets the clk period of func, capture and mbist and the stream
# budgets outside the block, once. Every bound below that counts in clk
# periods (the crossings between tck and clk, rst_n) is taken from these.
# The sign-off configuration of each grade, the synthesis and the layout
# flow give the grade in the environment as CIM_GRADE.
if {![info exists ::env(CIM_GRADE)]} {
  error "constraints: CIM_GRADE is not set; give 850 or 1000"
}
switch -- $::env(CIM_GRADE) {
  850 {
    # Specification, Clocks and modes: 850 MHz.
    set clk_period 1176
    set stream_in_budget 470
    set report_budget 530
  }
  1000 {
    # The 1 GHz grade: the stream budgets stay 40% and 45% of the cycle.
    set clk_period 1000
    set stream_in_budget 400
    set report_budget 450
  }
  default {
    error "constraints: CIM_GRADE is '$::env(CIM_GRADE)'; give 850 or 1000"
  }
}
# The tester shifts at 100 MHz at either grade.
set shift_period 10000
