# Scan chains, stitched by location after a first global placement
#
# The flip-flops are cut into as many columns as there are chains, with equal counts. Each
# chain starts at the north edge, runs south down the west half of its column and back
# north up the east half, so both its ends lie near the scan pins. A chain is stitched from
# output QN to the next scan input, so every other flip-flop holds its bit inverted.
# Each chain takes the scan input and output pins nearest its column. SCAN_PORTS may list
# the bits of scan_in and scan_out that carry chains (48-55 or 48 49 ..); by default every
# bit does.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc pin_x {term} {
    set box [$term getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list $inst {*}[centre $inst]]
    }
}
proc chain_port {term prefix} {
    set name [$term getName]
    if {![string match ${prefix}* $name]} { return 0 }
    if {![info exists ::env(SCAN_PORTS)] || $::env(SCAN_PORTS) eq ""} { return 1 }
    if {![regexp {\[(\d+)\]$} $name -> bit]} { return 0 }
    foreach item $::env(SCAN_PORTS) {
        if {[regexp {^(\d+)-(\d+)$} $item -> low high]} {
            if {$bit >= $low && $bit <= $high} { return 1 }
        } elseif {$bit == $item} {
            return 1
        }
    }
    return 0
}
set inputs [lsort -integer -index 1 [lmap term [$block getBTerms] {
    if {![chain_port $term scan_in]} continue
    list $term [pin_x $term]
}]]
set outputs [lsort -integer -index 1 [lmap term [$block getBTerms] {
    if {![chain_port $term scan_out]} continue
    list $term [pin_x $term]
}]]
set chains [llength $inputs]
if {$chains == 0 || [llength $outputs] != $chains} { error "scan: $chains scan inputs and [llength $outputs] scan outputs" }

set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
# The constant that the RTL ties to a scan output may also feed flip-flops and SRAM
# pins, so its net goes only once nothing reads it.
proc drop_if_unread {net} {
    if {[llength [$net getBTerms]] > 0} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    foreach iterm [$net getITerms] { $iterm disconnect }
    odb::dbNet_destroy $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set column [lsort -integer -index 1 [lrange $flops $first $last]]
    set half [expr {[llength $column] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $column 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 2 [lrange $column $half end]]
    set order [concat $down $up]

    # scan input port to the first flip-flop
    set port [lindex $inputs $chain 0]
    if {[$port getNet] eq "NULL"} { $port connect [odb::dbNet_create $block [$port getName]] }
    set source [$port getNet]
    foreach entry $order {
        set inst [lindex $entry 0]
        set scan_in [$inst findITerm SI]
        $scan_in disconnect
        $scan_in connect $source
        set source [[$inst findITerm QN] getNet]
    }

    # The last flip-flop's output net takes the scan output port, in place of the
    # constant that the RTL ties there.
    set port [lindex $outputs $chain 0]
    set old [$port getNet]
    $port disconnect
    $port connect $source
    if {$old ne "NULL"} { drop_if_unread $old }
    puts "scan: chain $chain has [llength $order] flip-flops, [[lindex $inputs $chain 0] getName] to [[lindex $outputs $chain 0] getName]"
}

# constant drivers left without a load
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match TIE* $master] && ![string match BUF* $master]} continue
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { set loaded 1 }
        }
        if {!$loaded} {
            odb::dbInst_destroy $inst
            set removed 1
        }
    }
}
