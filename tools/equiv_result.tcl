# Figures of an eqcheck report: tclsh tools/equiv_result.tcl report.json
package require json

set file [open [lindex $argv 0]]
set report [json::json2dict [read $file]]
close $file

set resources [dict get $report resources]
set comparison [dict get $report comparison]
set counted [dict get $report counted]
puts [format "equivalence: report %s, %.0f s, %.0f s of processor, peak %s MB" [dict get $report verdict] \
    [dict get $resources wall_s] [dict get $resources cpu_s] [dict get $resources peak_rss_mb]]
puts [format "equivalence: %d of %d points compared, %d outputs, %d macro or box pins, %d differences" \
    [dict get $comparison compare_points_compared] [dict get $comparison compare_points_comparable] \
    [dict get $counted outputs_compared] [dict get $counted box_pins_compared] [dict get $comparison differences_found]]
if {[dict get $report claim] ne ""} { puts "equivalence: claim: [dict get $report claim]" }
foreach reason [dict get $report reasons] {
    puts "equivalence: reason: [dict get $reason code] [dict get $reason detail]"
}
foreach difference [dict get $comparison differences] {
    puts [format "equivalence: difference at %s of the reference and %s of the netlist, after %s clocks" \
        [dict get $difference golden] [dict get $difference candidate] [dict get $difference frames]]
}
