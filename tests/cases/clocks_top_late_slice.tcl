# A routed top whose clock reaches slice 3 through four more buffers
if {$level ne "top"} return

set inst [$block findInst u_slice3]
set pin [$inst findITerm clk]
set net [$pin getNet]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [$inst getLocation] x y
$pin disconnect
for {set index 0} {$index < 4} {incr index} {
    set buffer [odb::dbInst_create $block $master case_clock_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block case_clock_net_$index]
    [$buffer findITerm Y] connect $net
}
$pin connect $net
