# A placed top whose two eastern slices stand 4 um further east, so one channel is 14.4 um
if {$section ne "top"} return

foreach name {u_slice4 u_slice5} {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 4 * [$block getDbUnitsPerMicron]}] $y
}
