source constraints/vre_top.func.sdc

# cfg_clk's source comes 8 ns late, so START's launch leaves its core
# endpoints no time and its resolution time is negative.
set_clock_latency -source 8.0 [get_clocks cfg_clk]
