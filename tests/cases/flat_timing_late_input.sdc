source constraints/vre_top.func.sdc

# The AXI4 write ready arrives 7.0 ns into the core period instead of 3.6 ns,
# which leaves its registers no time, so the functional setup slack is
# negative at the slow corner.
set_input_delay {*}$core_outside -max 7.0 [get_ports m_axi_wready]
