# Hand-off views of the routed top at one corner: Liberty timing model and the abstract
#
# Each corner has a session of its own, since with several loaded every model takes the
# slow clock-to-output. The constraints come without a driving cell (PORT_DRIVERS=0),
# which the model would count into every arc. The slices are timed by their own views of
# the same corner.
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
read_db $::env(START)
read_sdc $::env(TOP_SDC)
source $::env(RC_TCL)
set_wire_rc -clock -layer M5
read_spef $::env(SPEF)

set corner $::env(VIEW_CORNER)
file mkdir $::env(VIEWS)
write_timing_model -library_name tupiza_mae_$corner -cell_name tupiza_mae $::env(VIEWS)/tupiza_mae_$corner.lib

# the figures that the integration notes quote
set report [open $::env(VIEWS)/tupiza_mae_$corner.rpt w]
puts $report "views of $::env(START) at $corner"
puts $report [format "setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
close $report
report_checks -path_delay max -to [get_ports -filter "direction == output" *] -group_path_count 3 \
    -format full_clock_expanded -digits 1 >> $::env(VIEWS)/tupiza_mae_$corner.rpt
report_checks -path_delay min -from [get_ports -filter "direction == input" *] -group_path_count 3 \
    -format full_clock_expanded -digits 1 >> $::env(VIEWS)/tupiza_mae_$corner.rpt
report_clock_latency -digits 1 >> $::env(VIEWS)/tupiza_mae_$corner.rpt

# Every metal that the top or its slices use is taken whole in the abstract, but for the
# pins: the supply pins are the M9 straps on which the bumps land.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/tupiza_mae.lef
}
