# Channel slice closing stage on the pin stage's database: the last setup misses, by rounds of
# repair on extracted wires, each routed again
set ::clock_tree_built 1
source flow/common/open.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6

foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(SPEF)
}

# On the RTL of commit 0ad6d27 the pin stage ended at -15.9 ps at SS by this timer, and the
# sign-off command read -12.1 ps on five ends, all on the counter cache's SRAMs: a tag SRAM's
# read data through the hit compare into a data SRAM's enable (-12.1 ps) and into the other
# tag SRAMs (-4.8 ps). A tag SRAM gives its read data 240 ps after its clock, and the tag
# SRAM at the head of the worst paths is clocked 57 ps after the data SRAM at their end.
#
# After that, setup is repaired to 5 ps at SS: this timer read that worst path 2.6 ps worse than sign-off
# did, and reads the port paths up to 9 ps apart from it both ways (the ECO stage). Hold keeps
# the ECO stage's 21 ps, or what the SRAMs' clocks left where that is less, since sign-off's
# extraction reads up to 7 ps less hold behind the gated subtrees' trunks.
set setup_margin 5.0
puts [format "close: before: setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

proc route_violations {} {
    set report [open $::env(BUILD)/6_final.drc.rpt]
    set count [regexp -all {violation type} [read $report]]
    close $report
    return $count
}

# The SRAMs' clock buffers stand alone on their pins, so a buffer of another threshold
# flavour, of the same size and pins, moves one SRAM's clock without a new wire. The data
# SRAMs' read data have over 60 ps of setup to spare, their inputs none: a regular-threshold
# buffer clocks a data SRAM about 19 ps later at SS, and 12 ps at FF, where its inputs kept
# 18 ps of hold or more. Each SRAM's buffer tries each flavour in turn and keeps the one that
# gains most in worst setup at SS, or in total negative setup where the worst stays, with
# every SRAM input's hold at FF over 16 ps, the slice's 14 ps margin and a little.
proc sram_inputs_hold {} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects [get_cells -hier *u_macro] -filter "direction==input"] {
        if {[get_property $pin is_clock]} continue
        set worst [expr {min($worst, [get_property $pin slack_min])}]
    }
    return $worst
}
proc setup_state {} {
    list [sta::worst_slack -max] [sta::total_negative_slack -max]
}
proc better {state best} {
    lassign $state worst total
    lassign $best best_worst best_total
    expr {$worst > $best_worst + 0.05 || ($worst > $best_worst - 0.05 && $total > $best_total + 0.05)}
}
set block [ord::get_db_block]
foreach inst [lsort [lmap inst [$block getInsts] { expr {[string match sram_clock_* [$inst getName]] ? [$inst getName] : [continue]} }]] {
    set cell [$block findInst $inst]
    set first [[$cell getMaster] getName]
    set kept $first
    set best [setup_state]
    regexp {^(\w+_ASAP7_75t)_\w+$} $first -> base
    foreach flavour {SL L R} {
        set master "${base}_$flavour"
        if {$master eq $first} continue
        $cell swapMaster [[ord::get_db] findMaster $master]
        set state [setup_state]
        if {[better $state $best] && [sram_inputs_hold] >= 16.0} {
            set best $state
            set kept $master
        }
        $cell swapMaster [[ord::get_db] findMaster $kept]
    }
    if {$kept ne $first} {
        puts [format "close: %s from %s to %s: setup WNS %.1f ps, TNS %.1f ps" $inst $first $kept {*}$best]
    }
}
puts [format "close: clocks of the SRAMs set: setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
set hold_margin [expr {min(21.0, [sta::worst_slack -min])}]

remove_fillers
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set_extraction_rules_file $::env(RCX_RULES)
layout_close_routed 3 $setup_margin $hold_margin {-for_timing -exact} \
    [list -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $::env(BUILD)/6_final.drc.rpt \
         -droute_time_limit $::env(ROUTE_SECONDS)]

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose -report_file_name $::env(BUILD)/6_final.check.rpt
layout_open_rings
puts "close: [layout_wiring_faults] wiring faults"
detailed_route -check_only -output_drc $::env(BUILD)/6_final.drc.rpt
puts "close: [route_violations] router violations"

# Extraction drops the router's patches, so the database is written before it.
write_db $::env(BUILD)/6_final.odb
write_def $::env(BUILD)/6_final.def
write_verilog $::env(BUILD)/6_final.v
extract_parasitics
write_spef $::env(BUILD)/6_final.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(BUILD)/6_final.spef
}
set stage 6_final
source flow/mae_slice/report.tcl
