# Scan of the top: swap, stitch the top's own eight chains, and join the slices' chains
#
# Every flip-flop but the reset synchronizer's becomes its scan twin. The top's flip-flops
# are cut into eight columns by their place after a first global placement; each chain runs
# down the west half of its column and back up the east half, from scan_in[48 + c] to
# scan_out[48 + c], QN to the next SI. Bits 0 to 47 belong to the slices: scan_in reaches
# them in the netlist, and scan_out takes each slice's scan output in place of the RTL's 0.
set block [ord::get_db_block]
set db [ord::get_db]

# swap
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match u_reset_sync.* [$inst getName]]} continue
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master -> drive suffix]} {
        if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} { error "scan: [$inst getName] is a $master, which has no scan twin" }
        continue
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set region [$inst getRegion]
    set nets [dict create]
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    if {[dict get $nets QN] eq "NULL"} { dict set nets QN [odb::dbNet_create $block "scan_unread_$swapped"] }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    if {$region ne "NULL"} { $region addInst $inst }
    dict for {pin net} $nets { if {$net ne "NULL"} { [$inst findITerm $pin] connect $net } }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flip-flops swapped to scan flip-flops"

# Clock gates open in shift, also those that synthesis inferred with the test
# enable tied low, so every gated register shifts.
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test [$inst findITerm SE]
    if {[$test getNet] eq $scan_enable} continue
    $test disconnect
    $test connect $scan_enable
    incr opened
}
puts "scan: $opened clock gates take scan_en as their test enable"

# a port's net, taken off the constant that the RTL ties it to
proc free_port {port} {
    set old [$port getNet]
    $port disconnect
    if {$old eq "NULL" || [llength [$old getBTerms]] > 0} return
    # The constant may also feed other pins: the net goes only once nothing reads it.
    foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} return
    }
    foreach iterm [$old getITerms] { $iterm disconnect }
    odb::dbNet_destroy $old
}

# slices' chains
for {set bit 0} {$bit < 48} {incr bit} {
    set port [$block findBTerm "scan_out\[$bit\]"]
    set pin [[$block findInst u_slice[expr {$bit / 8}]] findITerm "scan_out\[[expr {$bit % 8}]\]"]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "slice_scan_out_$bit"]
        $pin connect $net
    }
    free_port $port
    $port connect $net
}

# the top's own chains
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
set chains 8
for {set chain 0} {$chain < $chains} {incr chain} {
    set column [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set half [expr {[llength $column] / 2}]
    set order [concat [lsort -integer -decreasing -index 2 [lrange $column 0 [expr {$half - 1}]]] \
        [lsort -integer -index 2 [lrange $column $half end]]]

    set bit [expr {48 + $chain}]
    set port [$block findBTerm "scan_in\[$bit\]"]
    if {[$port getNet] eq "NULL"} { $port connect [odb::dbNet_create $block "scan_in_$bit"] }
    set source [$port getNet]
    foreach entry $order {
        set scan_in [[lindex $entry 0] findITerm SI]
        $scan_in disconnect
        $scan_in connect $source
        set source [[[lindex $entry 0] findITerm QN] getNet]
    }
    set port [$block findBTerm "scan_out\[$bit\]"]
    free_port $port
    $port connect $source
    puts "scan: chain $bit has [llength $order] flip-flops"
}

# constant drivers and their buffers left without a load
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
        set loaded 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { set loaded 1 }
        }
        if {!$loaded} {
            odb::dbInst_destroy $inst
            set removed 1
        }
    }
}
