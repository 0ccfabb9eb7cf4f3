# Rows are cut back around every macro by its keep-out, because global
# placement spreads cells over the placement blockages and only the detailed
# placer would move them out.
cut_rows -halo_width_x $::env(SRAM_KEEP_OUT) -halo_width_y $::env(SRAM_KEEP_OUT)
