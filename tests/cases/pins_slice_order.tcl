# A routed slice whose reset pin has changed places with the response valid
if {$section ne "slice"} return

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
set reset [$block findBTerm rst_n]
set valid [$block findBTerm xb_rsp_valid]
set dx [expr {[[$valid getBBox] xMin] - [[$reset getBBox] xMin]}]
shift_pin $reset $dx
shift_pin $valid [expr {-$dx}]
