# A placed slice with a signal wire on M7, above its M6 limit
if {$section ne "slice"} return

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
set net [odb::dbNet_create $block case_wire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[ord::get_db_tech] findLayer M7] ROUTED
$encoder addPoint [expr {$x - 20 * $dbu}] [expr {[$die yMin] + 50 * $dbu}]
$encoder addPoint [expr {$x + 20 * $dbu}] [expr {[$die yMin] + 50 * $dbu}]
$encoder end
