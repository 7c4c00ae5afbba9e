# Channel slice global routing, with timing repaired on its wires
set ::clock_tree_built 1
source flow/common/open.tcl
set_wire_rc -clock -layer M5
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

set_routing_layers -signal M2-M6 -clock M4-M6
global_route -congestion_report_file $::env(BUILD)/4_groute.congestion.rpt -verbose

estimate_parasitics -global_routing
# scan_en free, as at placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
repair_timing -hold -hold_margin 14

# The repairs moved and added cells, so their routes are made again.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD)/4_groute.congestion.rpt
check_placement -verbose -report_file_name $::env(BUILD)/4_groute.check.rpt

estimate_parasitics -global_routing
set stage 4_groute
source flow/mae_slice/report.tcl

write_db $::env(BUILD)/4_groute.odb
write_def $::env(BUILD)/4_groute.def
