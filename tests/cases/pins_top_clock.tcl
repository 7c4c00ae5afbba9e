# A placed top whose clock pin stands 30 um east of the middle of the north edge
if {$section ne "top"} return

set bterm [$block findBTerm clk]
foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set dx [expr {30 * [$block getDbUnitsPerMicron]}]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $bterm]
    odb::dbBox_create $moved $layer [expr {$x1 + $dx}] $y1 [expr {$x2 + $dx}] $y2
    $moved setPlacementStatus PLACED
}
