# Flat timing of the top and its six slices in one corner and mode
#
# The top's netlist and the slice's netlist are linked into one design, and each slice copy
# gets the slice's parasitics under its instance path. Clocks are propagated, so the slices'
# own trees count; a top without a tree reaches its registers through its wires alone. Every
# failing endpoint is sorted by where its path starts and ends, so that paths inside a slice
# can be set against the slice's own timing and paths across the boundary stand out.
set corner $::env(CORNER)
set mode $::env(MODE)
set out_folder $::env(OUT)
set top_stage $::env(TOP_STAGE)
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
set started [clock seconds]

set summary [open $out_folder/summary.txt w]
proc note {text} {
    puts $text
    puts $::summary $text
    flush $::summary
}

# design
foreach file $::env(LIBS) {
    read_liberty $file
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design tupiza_mae

# parasitics
set slices [lsort [lmap cell [get_cells -filter "ref_name == mae_slice" *] { get_full_name $cell }]]
foreach slice $slices {
    read_spef -reduce -path $slice $::env(SLICE_SPEF)
}
set clock_tree [expr {[info exists ::env(TOP_CLOCK_TREE)] ? $::env(TOP_CLOCK_TREE) : 0}]
if {$top_spef ne ""} {
    read_spef -reduce $top_spef
    set top_wires "parasitics $top_spef"
} else {
    set top_wires "no parasitics, since the top is not routed"
}
if {!$clock_tree} {
    append top_wires ", no clock tree and no driving cells at the ports"
}
note "flat timing: corner $corner, mode $mode, [llength $slices] slices"
note "top: $::env(TOP_NETLIST) ($top_stage), $top_wires"
note "slices: $::env(SLICE_NETLIST) with $::env(SLICE_SPEF) on each copy"

# constraints
# A top with a clock tree takes its port budgets from the registers' mean clock arrival, as
# sign-off does; before its tree they count from the clock's edge. Before its tree the ports
# also get no driving cell, since one cell driving every clock pin of the top adds about
# 700 ps to each arrival and hides what the slices' own trees do.
set ::clock_tree_built $clock_tree
if {!$clock_tree} {
    set ::env(PORT_DRIVERS) 0
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The SRAMs have a typical view only, so their own delays get 10%, as in the slice's constraints.
set memories [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories
note "load: [expr {[clock seconds] - $started}] s"

# where a pin lies: a slice instance, a port, or top for the top's own cells
proc level {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(u_slice\d+)/} $name -> slice]} { return $slice }
    if {[llength [get_ports -quiet $name]]} { return port }
    return top
}

proc kind {level} {
    expr {[string match u_slice* $level] ? "slice" : $level}
}

# worst path of each failing endpoint, by the levels of its start and end
proc classify {side} {
    set totals [dict create]
    set ends [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0 -sort_by_slack]
    foreach end $ends {
        set from [level [get_property $end startpoint]]
        set to [level [get_property $end endpoint]]
        if {$from eq $to && $from ne "port"} {
            set class "inside the [kind $from]"
        } else {
            set class "[kind $from] to [kind $to]"
        }
        set slack [get_property $end slack]
        dict update totals $class entry {
            if {![info exists entry]} { set entry [list $slack 0.0 0 [get_full_name [get_property $end endpoint]]] }
            lassign $entry worst total count endpoint
            set entry [list [expr {min($worst, $slack)}] [expr {$total + $slack}] [expr {$count + 1}] $endpoint]
        }
    }
    return $totals
}

# figures
foreach {side check} {max setup min hold} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    note [format "%s %s %s: WNS %.1f ps, TNS %.1f ns" $corner $mode $check $worst [expr {$total / 1000.0}]]
    dict for {class entry} [classify $side] {
        lassign $entry worst total count endpoint
        note [format "  %s: %d failing endpoints, WNS %.1f ps, TNS %.1f ns, worst at %s" $class $count \
            $worst [expr {$total / 1000.0}] $endpoint]
    }
}
note "time: [expr {[clock seconds] - $started}] s"
close $summary

# worst paths
set report $out_folder/paths.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $report
