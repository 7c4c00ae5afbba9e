# Netlist of the top from its newest database, for the checks that read netlists
read_db $::env(TOP_DB)
write_verilog $::env(TOP_NETLIST)
puts "netlist: $::env(TOP_DB) written as $::env(TOP_NETLIST)"
