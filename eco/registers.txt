# CHANGED REGISTERS
# The cfg registers that core_clk flops read (scripts/check_cfg_clear.tcl
# finds 138 of them on the 1.1 netlist)
start_request_reg
u_regs.vault_base*_reg
frame_base*_reg
dir_base*_reg
first_slot*_reg
last_slot*_reg
gen_limit*_reg
timeout*_reg
u_directory.window_request_reg
u_directory.window_entry*_reg
u_directory.window_half_reg

# The slave's registers that the access gate changes
u_regs.state_q*_reg
u_regs.address_q*_reg
s_axil_awready_reg
# (the write address and data ready are one register)
s_axil_arready_reg

# The clear synchronizer
u_regs.clear_sync_q*_reg

# The slave's reset, taken from its tree as it stands
net cfg_reset_n
