# A routed slice whose memory read request valid stands on the north edge
if {$section ne "slice"} return

set bterm [$block findBTerm mc_rreq_valid]
set top [[$block getDieArea] yMax]
foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $bterm]
    odb::dbBox_create $moved $layer $x1 [expr {$top - ($y2 - $y1)}] $x2 $top
    $moved setPlacementStatus PLACED
}
