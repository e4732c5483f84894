# Netlist of a saved stage

read_db $::env(BANK_NETLIST_ODB)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL} $::env(BANK_NETLIST)
puts "write_netlist: wrote $::env(BANK_NETLIST)"
