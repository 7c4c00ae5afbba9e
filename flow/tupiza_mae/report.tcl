# Figures of a stage at each corner, into STAGE.summary and STAGE.timing.rpt
set summary [open $::env(BUILD)/$stage.summary w]
proc note {channel text} {
    puts $text
    puts $channel $text
}

foreach corner [lmap scene [sta::scenes] { $scene name }] {
    set setup [sta::worst_slack -scene $corner -max]
    set hold [sta::worst_slack -scene $corner -min]
    set setup_total [sta::total_negative_slack -scene $corner -max]
    set hold_total [sta::total_negative_slack -scene $corner -min]
    note $summary [format "%s %s: setup WNS %.1f ps, TNS %.1f ns; hold WNS %.1f ps, TNS %.1f ns" \
        $stage $corner $setup [expr {$setup_total / 1000.0}] $hold [expr {$hold_total / 1000.0}]]
}

set report $::env(BUILD)/$stage.timing.rpt
file delete $report
foreach corner [lmap scene [sta::scenes] { $scene name }] {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report

# clock: latency and skew of the registers, the slice pins' arrival, and the slew at every
# input pin of the clock network (buffers, gates, slice and register clock pins)
set block [ord::get_db_block]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    report_clock_skew -digits 1 >> $report
    report_clock_skew -hold -digits 1 >> $report
    report_clock_latency -digits 1 >> $report
    set slices [lsort [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "mae_slice"} continue
        $inst getName
    }]]
    note $summary [format "%s: slice clock pins at %s ps (late, slowest corner)" $stage \
        [join [lmap name $slices { format %.1f [get_property [get_pins $name/clk] arrival_max_rise] }] " "]]
    set times {}
    foreach inst [$block getInsts] {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        lappend times [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] arrival_max_rise]
    }
    set times [lsort -real $times]
    note $summary [format "%s: the top's %d registers clocked at %.1f to %.1f ps, mean %.1f, 98%% within %.1f ps (late, slowest corner)" \
        $stage [llength $times] [lindex $times 0] [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [expr {[lindex $times [expr {int(0.99 * [llength $times])}]] - [lindex $times [expr {int(0.01 * [llength $times])}]]}]]
    set worst 0.0
    set where ""
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set slew [get_property $pin slew_max]
            incr count
            if {$slew > $worst} {
                set worst $slew
                set where [get_full_name $pin]
            }
        }
    }
    note $summary [format "%s: clock slew worst %.1f ps over %d pins, at %s" $stage $worst $count $where]
}

set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
note $summary [format "%s: %d cells, %.0f um2 of cells" $stage $cells $area]
close $summary
