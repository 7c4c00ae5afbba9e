# A placed top with a row through the keep-out and neither its placement nor its routing blockages
if {$section ne "top"} return

set dbu [$block getDbUnitsPerMicron]
set slice [[$block findInst u_slice3] getBBox]
set x [expr {([$slice xMin] + [$slice xMax]) / 2}]
set y [expr {([$slice yMax] + [[$block getDieArea] yMax]) / 2}]
set row [lindex [$block getRows] 0]
odb::dbRow_create $block case_row [$row getSite] [expr {$x - 20 * $dbu}] [expr {$y - $y % [[$row getSite] getHeight]}] R0 HORIZONTAL 200 [[$row getSite] getWidth]

foreach blockage [$block getBlockages] {
    if {abs([[$blockage getBBox] dx] - 30 * $dbu) < $dbu} { odb::dbBlockage_destroy $blockage }
}
foreach obstruction [$block getObstructions] {
    if {abs([[$obstruction getBBox] dx] - 30 * $dbu) < $dbu} { odb::dbObstruction_destroy $obstruction }
}
