# A placed top whose read request valids of slices 1 and 2 have changed places
if {$section ne "top"} return

proc shift_pin {bterm dx} {
    foreach bpin [$bterm getBPins] {
        set box [lindex [$bpin getBoxes] 0]
        set layer [$box getTechLayer]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        odb::dbBPin_destroy $bpin
        set moved [odb::dbBPin_create $bterm]
        odb::dbBox_create $moved $layer [expr {$x1 + $dx}] $y1 [expr {$x2 + $dx}] $y2
        $moved setPlacementStatus PLACED
    }
}
set first [$block findBTerm mc_1_rreq_valid]
set second [$block findBTerm mc_2_rreq_valid]
set dx [expr {[[$second getBBox] xMin] - [[$first getBBox] xMin]}]
shift_pin $first $dx
shift_pin $second [expr {-$dx}]
