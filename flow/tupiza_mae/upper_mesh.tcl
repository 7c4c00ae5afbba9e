# M8 and M9 of the top's grid, drawn after the lower grid (power.tcl sources this)
#
# The kit's deck bounds M8 and M9 at 2 um wide and, for straps whose edges run over 1 um,
# 1 um apart, and it wants each V7 cut on an edge of its M8 shape across the layer's
# direction (rule V7.M8.AUX.2). So:
# - M9 is straps 1.96 um wide at a 3 um pitch over the whole die. Under each bump, six
#   straps of the bump's rail stand together, 16.96 um across, as wide as its 16 um pad.
#   In each 50 um the pattern is a VDD group of six, VSS, VDD, a VSS group of six, VDD,
#   VSS, with 1 um more after the eighth and sixteenth strap, so that the VSS groups stand
#   25 um from the VDD groups: each rail's bumps are 50 um apart, the two rails offset.
# - M8 is rows 1.96 um tall at a 3 um pitch, the rails alternating. Each row is cut into
#   segments that run from one M7 strap of its rail to the next but one, with a gap of one
#   strap after each, and each row of a rail starts one strap further on than the row
#   before, so that the segments and the M7 straps make one mesh. A segment's ends take
#   the V7 cuts, in a column on the end's edge at the middle of the M7 strap.
# - V8 joins each segment to each M9 strap of its rail that crosses it whole.
# M8 and M9 carry no signal at the top, which routes to M7.

set mesh_width 1.96
set mesh_pitch 3.0
set mesh_margin 5.0

proc mesh_dbu {um} { expr {int(round($um * $::dbu))} }

# M7 straps of a net: {xMin xMax yMin yMax} in dbu, sorted by x
proc mesh_m7_straps {net_name} {
    set found {}
    foreach swire [[$::block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M7"} continue
            lappend found [list [$sbox xMin] [$sbox xMax] [$sbox yMin] [$sbox yMax]]
        }
    }
    lsort -integer -index 0 $found
}

# a via of the block from its layers' boxes, each {layer x1 y1 x2 y2} in dbu about its origin
proc mesh_via {name boxes} {
    set via [odb::dbVia_create $::block $name]
    if {$via eq "NULL"} { error "upper mesh: via $name exists already" }
    foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        odb::dbBox_create $via [$::tech findLayer $layer] $x1 $y1 $x2 $y2
    }
    return $via
}

set tech [ord::get_db_tech]
set half [expr {[mesh_dbu $mesh_width] / 2}]

# V7: 24 cuts of 32 nm at an 80 nm pitch up the row, 32 nm wide
set cut [mesh_dbu 0.032]
set boxes {}
set cuts [expr {int(floor(($mesh_width - 0.032) / 0.08)) + 1}]
set column [expr {($cuts - 1) * [mesh_dbu 0.08] + $cut}]
for {set i 0} {$i < $cuts} {incr i} {
    set y1 [expr {-$column / 2 + $i * [mesh_dbu 0.08]}]
    lappend boxes [list V7 [expr {-$cut / 2}] $y1 [expr {$cut / 2}] [expr {$y1 + $cut}]]
}
lappend boxes [list M7 [expr {-$cut / 2}] [expr {-$column / 2}] [expr {$cut / 2}] [expr {$column / 2}]]
lappend boxes [list M8 [expr {-$cut / 2}] [expr {-$column / 2}] [expr {$cut / 2}] [expr {$column / 2}]]
set via_v7 [mesh_via mesh_v7_column $boxes]

# V8: 40 nm cuts at a 120 nm pitch under the whole crossing, at least 20 nm inside it
set cut8 [mesh_dbu 0.04]
set pitch8 [mesh_dbu 0.12]
set cuts8 [expr {int(floor(($mesh_width - 0.04 - 0.04) / 0.12)) + 1}]
set span8 [expr {($cuts8 - 1) * $pitch8 + $cut8}]
set boxes [list [list M8 -$half -$half $half $half] [list M9 -$half -$half $half $half]]
for {set i 0} {$i < $cuts8} {incr i} {
    for {set j 0} {$j < $cuts8} {incr j} {
        set x1 [expr {-$span8 / 2 + $i * $pitch8}]
        set y1 [expr {-$span8 / 2 + $j * $pitch8}]
        lappend boxes [list V8 $x1 $y1 [expr {$x1 + $cut8}] [expr {$y1 + $cut8}]]
    }
}
set via_v8 [mesh_via mesh_v8_array $boxes]

# M8 rows, centred between the margins, VDD first
set rows [expr {int(floor(($die_height - 2 * $mesh_margin - $mesh_width) / $mesh_pitch)) + 1}]
set row_y0 [expr {($die_height - ($rows - 1) * $mesh_pitch - $mesh_width) / 2.0}]

# M9 straps: offsets within the 50 um pattern and their rails
set pattern {}
for {set i 0} {$i < 16} {incr i} {
    set x [expr {$i * $mesh_pitch + ($i >= 8 ? 1.0 : 0.0)}]
    set rail [expr {($i < 6 || $i == 7 || $i == 14) ? "VDD" : "VSS"}]
    lappend pattern [list $x $rail]
}
set columns {}
for {set period 0} {1} {incr period} {
    set stop 0
    foreach entry $pattern {
        lassign $entry x rail
        set x [expr {$period * 50.0 + $x}]
        if {$x + $mesh_width > $die_width - 2 * $mesh_margin} { set stop 1; break }
        lappend columns [list $x $rail]
    }
    if {$stop} break
}
set last [lindex $columns end 0]
set column_x0 [expr {($die_width - $last - $mesh_width) / 2.0}]

set m9_y1 [mesh_dbu $row_y0]
set m9_y2 [mesh_dbu [expr {$row_y0 + ($rows - 1) * $mesh_pitch + $mesh_width}]]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    set m7 [mesh_m7_straps $net_name]

    # M9 straps of this rail
    set m9 {}
    foreach entry $columns {
        lassign $entry x rail
        if {$rail ne $net_name} continue
        set x1 [mesh_dbu [expr {$column_x0 + $x}]]
        set x2 [expr {$x1 + 2 * $half}]
        odb::dbSBox_create $wire [$tech findLayer M9] $x1 $m9_y1 $x2 $m9_y2 STRIPE
        lappend m9 [list $x1 $x2]
    }

    # M8 rows of this rail, each cut into segments between M7 straps
    set segments 0
    set v7 0
    set v8 0
    set rail_row 0
    for {set row [expr {$net_name eq "VDD" ? 0 : 1}]} {$row < $rows} {incr row 2} {
        set y1 [mesh_dbu [expr {$row_y0 + $row * $mesh_pitch}]]
        set y2 [expr {$y1 + 2 * $half}]
        set yc [expr {($y1 + $y2) / 2}]
        # the M7 straps of the rail that cover the row
        set straps {}
        foreach strap $m7 {
            lassign $strap sx1 sx2 sy1 sy2
            if {$sy1 <= $y1 && $sy2 >= $y2 && $sx2 - $sx1 >= [mesh_dbu 0.288]} { lappend straps $strap }
        }
        set phase [expr {$rail_row % 3}]
        incr rail_row
        for {set m $phase} {$m + 2 < [llength $straps]} {incr m 3} {
            set left [lindex $straps $m]
            set right [lindex $straps [expr {$m + 2}]]
            set left_cut [expr {([lindex $left 0] + [lindex $left 1]) / 2}]
            set right_cut [expr {([lindex $right 0] + [lindex $right 1]) / 2}]
            set x1 [expr {$left_cut - $cut / 2}]
            set x2 [expr {$right_cut + $cut / 2}]
            odb::dbSBox_create $wire [$tech findLayer M8] $x1 $y1 $x2 $y2 STRIPE
            odb::dbSBox_create $wire $via_v7 $left_cut $yc STRIPE
            odb::dbSBox_create $wire $via_v7 $right_cut $yc STRIPE
            incr segments
            incr v7 2
            foreach strap9 $m9 {
                lassign $strap9 mx1 mx2
                if {$mx1 < $x1 || $mx2 > $x2} continue
                odb::dbSBox_create $wire $via_v8 [expr {($mx1 + $mx2) / 2}] $yc STRIPE
                incr v8
            }
        }
    }
    puts "upper mesh: $net_name has [llength $m9] M9 straps, $segments M8 segments, $v7 V7 columns and $v8 V8 arrays"
    if {[llength $m9] == 0 || $segments == 0 || $v8 == 0} { error "upper mesh: $net_name is not joined from M9 to M7" }
}
