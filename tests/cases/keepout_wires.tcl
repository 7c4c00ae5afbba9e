# A placed top with a signal wire on M3 and a supply strap on M5 across the keep-out
if {$section ne "top"} return

set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set slice [[$block findInst u_slice3] getBBox]
set x [expr {([$slice xMin] + [$slice xMax]) / 2}]
set y [expr {([$slice yMax] + [[$block getDieArea] yMax]) / 2}]

# a routed signal wire, running north and south on M3
set net [odb::dbNet_create $block case_wire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint $x [expr {$y - 40 * $dbu}]
$encoder addPoint $x [expr {$y + 40 * $dbu}]
$encoder end

# a supply strap on M5
set strap [odb::dbNet_create $block case_strap]
$strap setSpecial
$strap setSigType POWER
set swire [odb::dbSWire_create $strap ROUTED]
odb::dbSBox_create $swire [$tech findLayer M5] [expr {$x + 5 * $dbu}] [expr {$y - 40 * $dbu}] [expr {$x + 6 * $dbu}] [expr {$y + 40 * $dbu}] STRIPE
