# A routed top whose clock reaches slice 3 through sixteen more buffers
if {$level ne "top"} return

set inst [$block findInst u_slice3]
set pin [$inst findITerm clk]
set net [$pin getNet]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set box [$pin getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [$box yMax]
$pin disconnect
for {set index 0} {$index < 16} {incr index} {
    set buffer [odb::dbInst_create $block $master case_clock_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block case_clock_net_$index]
    [$buffer findITerm Y] connect $net
}
$pin connect $net
