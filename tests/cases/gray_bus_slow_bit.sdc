source constraints/vre_channel.func.sdc

# A 0.6 pF load on one bit of the write pointer slows that bit alone by about
# 2.7 ns at the slow corner. The spread then misses 2.0 ns while the delay
# stays within the core period.
set slow_bit [lindex [launching $write_pointer] 0]
set_load 0.6 [get_nets -of_objects [get_pins [get_full_name $slow_bit]/Q]]
