# Channel slice detailed routing on M2 to M6
set ::clock_tree_built 1
source flow/common/open.tcl
set_wire_rc -clock -layer M5

set_routing_layers -signal M2-M6 -clock M4-M6
global_route

# A route that is not converging ends at the time limit, with its violations reported.
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
    -output_drc $::env(BUILD)/5_route.drc.rpt -droute_time_limit $::env(ROUTE_SECONDS)

# Two rounds of repair on extracted wires, each routed again, took 59 ps of setup slack
# back at SS on the first netlist; hold keeps the margin of the stages before.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set_extraction_rules_file $::env(RCX_RULES)
layout_repair_routed 2 14 {-for_timing -exact} {-bottom_routing_layer M2 -top_routing_layer M6}
detailed_route -check_only -output_drc $::env(BUILD)/5_route.drc.rpt

# Extraction drops the router's patches, so the database is written before it.
write_db $::env(BUILD)/5_route.odb
write_def $::env(BUILD)/5_route.def

extract_parasitics -for_timing
set stage 5_route
source flow/mae_slice/report.tcl
