# A slice floorplan whose netlist has grown by 8%, as the re-key revision will, on the same outline
if {$section ne "slice_floorplan"} return

set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [incr count] % 12} continue
    odb::dbInst_create $block $master case_copy_$count
}
