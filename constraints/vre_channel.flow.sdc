# FLOW CONSTRAINTS
# The flow builds and repairs the partition on the functional constraints
# with scan enable left free, so that the shift paths from each Q to the next
# SCD are timed on the functional clocks and get their hold repair as well.
# Sign-off holds scan enable by case analysis in each mode.
source constraints/vre_channel.func.sdc

# Scan enable is free here, see above. Only shift and sign-off's scan mode
# use it, and it is set long before the shift clock starts, so it is timed
# from the mean core_clk arrival with no input delay. The ch_rclk registers
# take it on no functional edge, so those paths are cut.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max 0.0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
set_false_path -from [get_ports scan_en] -to [get_clocks ch_rclk]
