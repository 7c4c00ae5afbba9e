# A placed slice whose merge SRAM stands 2.16 um south of its floorplan place
if {$section ne "slice"} return

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - round(2.16 * [$block getDbUnitsPerMicron])}]
}
