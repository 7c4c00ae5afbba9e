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
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    report_clock_skew -digits 1 >> $report
    report_clock_skew -hold -digits 1 >> $report
    report_clock_latency -digits 1 >> $report

    # Insertion delay at the registers' clock pins at each corner, without the
    # derates, which would count into the spread; the constraints are read again after.
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        sta::redirect_string_begin
        report_clock_latency -scenes $corner -digits 1
        set text [sta::redirect_string_end]
        if {![regexp {\n\s*([-\d.]+)\s+([-\d.]+) latency} $text -> early late]} {
            error "report: no clock latency at $corner"
        }
        note $summary [format "%s %s: clock insertion %.1f to %.1f ps, skew %.1f ps" \
            $stage $corner $early $late [expr {$late - $early}]]
    }
    read_sdc $::env(SDC)
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report

set cells 0
set slvt 0
set area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
note $summary [format "%s: %d cells, %.0f um2 of cells, %.1f%% SLVT" $stage $cells $area \
    [expr {100.0 * $slvt / $cells}]]
close $summary
