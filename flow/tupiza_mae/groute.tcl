# Global routing of the top on M2 to M7, with timing repaired on its wires
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
read_db $::env(START)
read_sdc $::env(TOP_SDC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
unset_dont_use {HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L \
    HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L}
set_wire_rc -clock -layer M5
layout_effort high

# Pins stay on M1; the slices' abstracts close M1 to M6 over their outlines, and the
# keep-out closes M1 to M5 over its square.
set_routing_layers -signal M2-M7 -clock M4-M7

# At full capacity the global routes promised room that the detailed router could not
# use, for the vias that every pin in the bands needs; they count on 75% of each layer.
set_global_routing_layer_adjustment M2-M7 0.25

# Signal nets take any layer from M2 to M7; the router weighs each layer's resistance.
# Holding the 41,000 nets that span over 50 um to M4 to M7 left every one of their pins in
# the bands a via stack from M4, and the detailed router could not part them: its
# routability check foretold 2.06 million violations on that global route, and 94,000
# with the rule taken off.
set block [ord::get_db_block]

# The clock's trunks and chain run on M6 and M7, the layers of least resistance.
set trunks [lmap net [$block getNets] {
    if {![string match clock_* [$net getName]]} continue
    $net getName
}]
puts "groute: [llength $trunks] trunk nets of the clock keep to M6 and M7"
layout_net_layers M6-M7 $trunks

global_route -congestion_report_file $::env(BUILD)/6_groute.congestion.rpt -verbose

# The routed clock wires are slower than the estimates that the tree was balanced on, and
# not alike on every branch, so the balance is made again on the global routes.
estimate_parasitics -global_routing
global_route -start_incremental
source [file dirname [info script]]/clock_balance.tcl
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
# Setup repair on the global routes is slow on a top of this size, so it has a few rounds.
repair_design
repair_timing -setup -max_passes 6
repair_timing -hold -hold_margin 5

# The repairs moved and added cells, so their routes are made again.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD)/6_groute.congestion.rpt
check_placement -verbose -report_file_name $::env(BUILD)/6_groute.check.rpt
global_connect

estimate_parasitics -global_routing
set stage 6_groute
source [file dirname [info script]]/report.tcl
save_stage 6_groute
