source constraints/vre_channel.func.sdc

# A 2.0 pF load on the leaf clock net of sts_idle_reg delays that branch by
# about 0.4 ns at the slow corner, so the core_clk skew misses 0.4 ns while
# the insertion stays within its limit.
set_load 2.0 [get_nets -of_objects [get_pins sts_idle_reg/CLK]]
