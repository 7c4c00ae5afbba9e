# A routed slice with one leaf buffer of its clock tree cut from the tree
if {$level ne "slice"} return

foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm disconnect }
    }
    puts "case: [$inst getName] cut from the clock tree"
    break
}
