# Detailed routing of the top on M2 to M7
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
read_db $::env(START)
read_sdc $::env(TOP_SDC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
set_wire_rc -clock -layer M5

set_routing_layers -signal M2-M7 -clock M4-M7
global_route

# A route that is not converging ends at the time limit, with its violations reported.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $::env(BUILD)/7_route.drc.rpt -droute_time_limit $::env(ROUTE_SECONDS)

# Rounds of repair on extracted wires, each routed again; hold keeps the margin of the
# stages before.
unset_dont_use {HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L \
    HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L}
set_extraction_rules_file $::env(RCX_RULES)
if {$::env(REPAIR_ROUNDS) > 0} {
    layout_repair_routed $::env(REPAIR_ROUNDS) 5 {-for_timing} {-bottom_routing_layer M2 -top_routing_layer M7}
}
detailed_route -check_only -output_drc $::env(BUILD)/7_route.drc.rpt

# Extraction drops the router's patches, so the database is written before it.
save_stage 7_route

extract_parasitics -for_timing
set stage 7_route
source [file dirname [info script]]/report.tcl
