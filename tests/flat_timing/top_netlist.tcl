# Netlist of the top from one of its databases, and its parasitics where TOP_SPEF names a file
read_db $::env(TOP_DB)
write_verilog $::env(TOP_NETLIST)
puts "netlist: $::env(TOP_DB) written as $::env(TOP_NETLIST)"

if {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne ""} {
    # The same extraction as the flow's report of the routed top, which keeps the wires of a
    # layout with faults; the log counts them.
    set_extraction_rules_file $::env(RCX_RULES)
    extract_parasitics -for_timing
    write_spef $::env(TOP_SPEF)
    puts "parasitics: $::env(TOP_DB) extracted into $::env(TOP_SPEF)"
}
