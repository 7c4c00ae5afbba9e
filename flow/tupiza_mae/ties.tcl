# Constant outputs of the top: a tie cell of its own for each
#
# The RTL drives the slices' constant outputs (the epoch, bits 25 to 23 of the tag-block
# addresses) at the top from constants. Synthesis gives every such port a buffer from one
# tie net for each value, so a single tie net would run across the die to 42 ports. Each
# constant port gets a tie cell of the same master on its own net instead, and global
# placement puts it by its pin.
set block [ord::get_db_block]

# slice pins whose nets nothing reads are left unconnected
set freed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mae_slice"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
        $iterm disconnect
        odb::dbNet_destroy $net
        incr freed
    }
}
puts "ties: $freed slice pins that nothing reads left unconnected"

# the driver of a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

set ties 0
set passed {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set net [$bterm getNet]
    set driver [net_driver $net]
    set chain {}
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend chain [$driver getInst]
        set input [[$driver getInst] findITerm A]
        if {[$input getNet] eq "NULL"} break
        set driver [net_driver [$input getNet]]
    }
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} continue
    set master [[$driver getInst] getMaster]
    [net_driver $net] disconnect
    while {[$block findInst port_tie_$ties] ne "NULL"} { incr ties }
    set tie [odb::dbInst_create $block $master port_tie_$ties]
    [$tie findITerm [[$driver getMTerm] getName]] connect $net
    foreach inst [concat $chain [list [$driver getInst]]] { lappend passed [$inst getName] }
    incr ties
}

# the buffers and tie cells that served them, once nothing reads them
set passed [lsort -unique $passed]
set removed 0
set changed 1
while {$changed} {
    set changed 0
    foreach name $passed {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set loaded 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} continue
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { set loaded 1 }
        }
        if {$loaded} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            $iterm disconnect
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
        }
        odb::dbInst_destroy $inst
        incr removed
        set changed 1
    }
}
puts "ties: $ties constant outputs got a tie cell of their own; $removed buffers and tie cells removed"
