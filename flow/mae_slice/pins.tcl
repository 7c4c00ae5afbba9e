# Pins
#
# The crossbar, cipher, clock, reset and scan pins stand on the north edge, the memory
# links on the south edge. Each edge's pins take M5 tracks spread evenly over the whole
# edge, in the order of the logic they serve, so that the east column holds the read
# data's way from the memory pins through the lanes to the response pins.
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]

proc ports {pattern} {
    lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {
        set name [$term getName]
        if {![string match $pattern $name]} continue
        set name
    }]
}

# M5 tracks within a span
proc tracks {from to} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set found {}
    foreach x [$grid getGridX] {
        set x [expr {$x / double($dbu)}]
        if {$x >= $from && $x <= $to} { lappend found $x }
    }
    return $found
}

# Pins in the given order on places picked evenly from the free tracks, at least two
# tracks apart so that each pin has a free track beside it.
proc spread {names free y} {
    set count [llength $names]
    set every [expr {double([llength $free]) / $count}]
    if {$every < 2} { error "pins: $count pins need [expr {2 * $count}] tracks, and [llength $free] are free" }
    set index 0
    foreach name $names {
        set x [lindex $free [expr {int(($index + 0.5) * $every)}]]
        place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# M5 supply straps and the tracks under them carry no pin. The denser straps over the
# 64x28 SRAMs, within their halos, are left out, so that the pins stay where the rest
# of the grid put them at the freeze.
set small_srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x28"} continue
    set box [$inst getBBox]
    set grow [expr {round(1.05 * $dbu)}]
    lappend small_srams [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
proc over_small_sram {box} {
    foreach area $::small_srams {
        lassign $area x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} { return 1 }
    }
    return 0
}
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
            if {[over_small_sram $box]} continue
            lappend straps [list [expr {[$box xMin] / double($dbu) - 0.05}] [expr {[$box xMax] / double($dbu) + 0.05}]]
        }
    }
}
set straps [lsort -unique $straps]
proc clear_of_straps {places} {
    lmap x $places {
        set hit 0
        foreach strap $::straps {
            if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} { set hit 1; break }
        }
        if {$hit} continue
        set x
    }
}
set edge_tracks [clear_of_straps [tracks [expr {$core_x + 0.5}] [expr {$core_right - 0.5}]]]

# Memory links, west to east: the tag-block links over the data SRAMs, whose wires run
# north on M5 over them to the tag-block buffer, then sector and line reads and writes
# at the east end, under the lanes and the merge SRAM.
set south {}
foreach link {mc_trreq mc_trdat mc_twreq mc_rreq mc_wreq mc_rdat} {
    set south [concat $south [ports ${link}_*]]
}
spread $south $edge_tracks 0
puts "pins: [llength $south] south"

# clock in the middle of the north edge
set middle [expr {($core_x + $core_right) / 2}]
set clock_x [lindex $edge_tracks 0]
foreach x $edge_tracks {
    if {abs($x - $middle) < abs($clock_x - $middle)} { set clock_x $x }
}
place_pin -pin_name clk -layer M5 -location [list $clock_x $die_top] -force_to_die_boundary

# Scan pins in pairs, one pair over each eighth of the core, so that each chain, stitched
# in its own column, starts and ends under its pins.
set chains [llength [ports scan_in*]]
set column [expr {($core_right - $core_x) / $chains}]
set taken [list $clock_x]
for {set chain 0} {$chain < $chains} {incr chain} {
    set x [expr {$core_x + ($chain + 0.5) * $column}]
    set pair [lmap track $edge_tracks { if {abs($track - $x) > 0.3} continue; set track }]
    place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [lindex $pair 0] $die_top] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [lindex $pair 2] $die_top] -force_to_die_boundary
    lappend taken {*}$pair
}

# The rest of the north edge, west to east: requests into the hazard table and the key
# table in the north-west, cipher requests from the counter lookup, the reset, then the
# keystream and the responses over the east column.
set north {}
foreach group {xb_req_* cph_req_* rst_n scan_en cph_rsp_* xb_rsp_*} {
    set north [concat $north [ports $group]]
}
set free [lmap x $edge_tracks {
    set near 0
    foreach used $taken {
        if {abs($x - $used) < 0.1} { set near 1; break }
    }
    if {$near} continue
    set x
}]
spread $north $free $die_top
puts "pins: [llength $north] north, with clock and [expr {2 * $chains}] scan pins"
