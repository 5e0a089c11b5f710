source constraints/func.sdc

# A load on a port that the design lacks.
set_load 5 [get_ports no_such_port]

# The report stream's valid loses its output delay.
unset_output_delay -clock clk [get_ports m_axis_tvalid]
