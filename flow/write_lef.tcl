# TOP ABSTRACT
read_db $::env(NETLIST_ODB)
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
