# A placed top with a buffer in the middle of the keep-out
if {$section ne "top"} return

set dbu [$block getDbUnitsPerMicron]
set slice [[$block findInst u_slice3] getBBox]
set x [expr {([$slice xMin] + [$slice xMax]) / 2}]
set y [expr {([$slice yMax] + [[$block getDieArea] yMax]) / 2}]
set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] case_cell]
$inst setLocation $x $y
$inst setPlacementStatus PLACED
