# Netlist of a placed database

puts "placed netlist: reading $::env(NETLIST_ODB)"
read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_OUTPUT)
puts "placed netlist: wrote $::env(NETLIST_OUTPUT)"
