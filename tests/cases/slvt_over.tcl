# A placed slice with 30% of its cells swapped to SLVT
if {$section ne "slice"} return

set logic {}
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    } else {
        lappend logic $inst
    }
}
set wanted [expr {int(0.30 * ($slvt + [llength $logic])) - $slvt}]
foreach inst $logic {
    if {$wanted <= 0} break
    set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_S?[LR]$} [[$inst getMaster] getName] _ASAP7_75t_SL]]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr wanted -1
}
