# Floorplan, pin, cell flavour and scan targets of both levels, on their placed or routed layouts

set failures 0
set passes 0
set open 0

# Open items of these checks stand in the pending list under their own name (a key without a
# colon). A failing case judges a damaged layout, so it reads none.
set pending [dict create]
if {[info exists ::env(PENDING)] && $::env(PENDING) ne "" && !([info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne "")} {
    set file [open $::env(PENDING)]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^([^\s:#]+)\s+(.*)$} $line -> key reason]} {
            dict set pending $key $reason
        }
    }
    close $file
}
proc check {name ok detail} {
    set listed [dict exists $::pending $name]
    if {$ok && $listed} {
        puts "FAIL $name: $detail; nothing fails under its pending row: remove the row"
        incr ::failures
    } elseif {$ok} {
        puts "PASS $name: $detail"
        incr ::passes
    } elseif {$listed} {
        puts "OPEN $name: $detail \[pending: [dict get $::pending $name]\]"
        incr ::open
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}
proc note {text} {
    puts "note: $text"
}
proc finish {} {
    puts "$::passes passed, $::open open, $::failures failed"
    exit [expr {$::failures > 0}]
}
proc need_file {name path} {
    if {$path eq "" || ![file readable $path]} {
        check $name 0 "cannot run: no file '$path'"
        return 0
    }
    return 1
}
proc listed {items {most 5}} {
    if {![llength $items]} { return none }
    set shown [lrange [lsort -dictionary $items] 0 [expr {$most - 1}]]
    if {[llength $items] > $most} { lappend shown "and [expr {[llength $items] - $most}] more" }
    join $shown {, }
}

# inputs
# STAGE is placed (the placed top, the slice's floorplan and placed layouts, and the flow
# settings) or final (both routed layouts, with the slice's floorplan for its netlist).
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
set needed [dict get {placed {CHECK_LEFS TOP_DEF SLICE_FLOORPLAN_DEF SLICE_DEF TOP_FLOW SLICE_FLOW}
                      final {CHECK_LEFS TOP_DEF SLICE_FLOORPLAN_DEF SLICE_DEF}} $stage]
foreach variable $needed {
    if {![info exists ::env($variable)]} {
        check inputs 0 "cannot run: $variable is not set"
        finish
    }
}
foreach lef $::env(CHECK_LEFS) {
    if {![need_file inputs $lef]} { finish }
    read_lef $lef
}
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc layer_index {name} { [$::tech findLayer $name] getRoutingLevel }

# A case under tests/cases damages the layout in memory after it is read, so that one
# check can be seen to fail. It gets the section's name and the block.
proc apply_case {section block} {
    if {![info exists ::env(CHECK_CASE)] || $::env(CHECK_CASE) eq ""} return
    puts "check_floorplan: case $::env(CHECK_CASE) on $section"
    namespace eval ::case [list set section $section]
    namespace eval ::case [list set block $block]
    namespace eval ::case [list source $::env(CHECK_CASE)]
}

# opens one DEF at a time, dropping the one before
proc open_def {path section} {
    set chip [[ord::get_db] getChip]
    if {$chip ne "NULL"} { odb::dbChip_destroy $chip }
    read_def $path
    set block [ord::get_db_block]
    apply_case $section $block
    return $block
}

proc overlaps {box x1 y1 x2 y2} {
    expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}
}

# edge of the die that a pin lies on
proc pin_edge {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}
proc pin_x {bterm} {
    set box [$bterm getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}
proc pin_layers {bterm} {
    set found {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend found [[$box getTechLayer] getName] }
    }
    lsort -unique $found
}
proc signal_bterms {block} {
    lmap bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set bterm
    }
}

# signal pins whose names match a pattern
proc named {block pattern} {
    lmap bterm [signal_bterms $block] { if {![string match $pattern [$bterm getName]]} continue; set bterm }
}

# highest signal layer that a level's flow scripts route on
proc flow_top_layer {folder} {
    set files [glob -nocomplain -directory $folder *.tcl]
    set top ""
    foreach file $files {
        set channel [open $file]
        set text [read $channel]
        close $channel
        foreach {match low high} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(M\d)-(M\d)} $text] {
            if {$top eq "" || [layer_index $high] > [layer_index $top]} { set top $high }
        }
    }
    return $top
}

# Shapes of a routed net as {level x1 y1 x2 y2}, widened by half the wire, a via by its lower layer
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set shapes {}
    set level 0
    set half 0
    set last {}
    while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} break
        if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
            set level [$layer getRoutingLevel]
            set half [expr {[$layer getWidth] / 2}]
            set last {}
        } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last]} {
                lassign $last x1 y1
                lassign $point x2 y2
                lappend shapes [list $level [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
                    [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
            }
            set last $point
        } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set bottom [[$via getBottomLayer] getRoutingLevel]
            set top [[$via getTopLayer] getRoutingLevel]
            if {[llength $last]} {
                lassign $last x y
                lappend shapes [list $bottom [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
            }
            set level [expr {$level == $bottom ? $top : $bottom}]
        } elseif {$op == $::odb::dbWireDecoder_RECT && [llength $last]} {
            lassign [$decoder getRect] x1 y1 x2 y2
            lassign $last x y
            lappend shapes [list $level [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
    }
    return $shapes
}

# lower routing layer of a supply box, a via by its lower layer
proc box_level {box} {
    if {![$box isVia]} { return [[$box getTechLayer] getRoutingLevel] }
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    [$via getBottomLayer] getRoutingLevel
}

# highest layer of any signal wire, pin or supply wire in the open design
proc used_top_layers {} {
    set block [ord::get_db_block]
    set signal 0
    set supply 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    set level [expr {[$box isVia] ? [box_level $box] + 1 : [box_level $box]}]
                    set supply [expr {max($supply, $level)}]
                }
            }
            continue
        }
        foreach shape [wire_shapes $net] { set signal [expr {max($signal, [lindex $shape 0])}] }
    }
    foreach bterm [signal_bterms $block] {
        foreach name [pin_layers $bterm] { set signal [expr {max($signal, [layer_index $name])}] }
    }
    list $signal $supply
}

# Cells that count toward the flavour share: logic and ties, without taps, fill and macros.
# Returns {SLVT cells, all such cells}.
proc flavour_counts {block} {
    set slvt 0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    list $slvt $cells
}
proc check_flavour {name block} {
    lassign [flavour_counts $block] slvt cells
    set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
    check $name [expr {$cells > 0 && $share <= 28.0}] [format "%d of %d cells SLVT, %.2f%% (at most 28%%)" $slvt $cells $share]
    list $slvt $cells
}

# Scan chains from scan_in[bit] to scan_out[bit] over the scan flip-flops' SI and QN pins,
# through buffers and inverters. Returns {bit length} of every chain that arrives, and the
# number of scan flip-flops that no chain passes.
proc next_in_chain {net port visited} {
    set nets [list $net]
    for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            if {$port in [lmap b [$net getBTerms] { $b getName }]} { return [list port $port] }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI" && ![dict exists $visited [$inst getName]]} {
                    return [list flop $inst]
                }
                if {[regexp {^(BUF|INV|HB|CKINV)} $master] && [$iterm isInputSignal]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend further [$output getNet] }
                    }
                }
            }
        }
        set nets $further
    }
    return {}
}
# whether a net reaches a pin of an instance, or a port, through buffers and inverters
proc reaches {net inst pin port} {
    set nets [list $net]
    for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            if {$port ne "" && $port in [lmap b [$net getBTerms] { $b getName }]} { return 1 }
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] eq $inst && [[$iterm getMTerm] getName] eq $pin} { return 1 }
                if {[regexp {^(BUF|INV|HB|CKINV)} [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend further [$output getNet] }
                    }
                }
            }
        }
        set nets $further
    }
    return 0
}

proc trace_chains {bits} {
    set block [ord::get_db_block]
    set visited [dict create]
    set chains {}
    foreach bit $bits {
        set port [$block findBTerm "scan_in\[$bit\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} continue
        set net [$port getNet]
        set length 0
        while {1} {
            set found [next_in_chain $net "scan_out\[$bit\]" $visited]
            if {![llength $found]} break
            lassign $found kind item
            if {$kind eq "port"} {
                lappend chains [list $bit $length]
                break
            }
            dict set visited [$item getName] 1
            incr length
            set net [[$item findITerm QN] getNet]
            if {$net eq "NULL"} break
        }
    }
    set loose 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $visited [$inst getName]]} { incr loose }
    }
    list $chains $loose
}
proc check_chains {name bits} {
    lassign [trace_chains $bits] chains loose
    set wanted [llength $bits]
    set shortest [expr {[llength $chains] ? [tcl::mathfunc::min {*}[lmap c $chains { lindex $c 1 }]] : 0}]
    check $name [expr {[llength $chains] == $wanted && $loose == 0 && $shortest > 0}] \
        "[llength $chains] of $wanted chains stitched ([join [lmap c $chains { format {%d: %d} {*}$c }] {, }]), $loose scan flip-flops on no chain"
}

# the pin of a slice that a port reaches through its port buffers, if any
proc slice_pin_of {bterm inst} {
    set nets [list [$bterm getNet]]
    set seen [dict create]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set cell [$iterm getInst]
                if {$cell eq $inst} { return $iterm }
                if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} continue
                foreach other [$cell getITerms] {
                    if {$other ne $iterm && [$other getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL"} { lappend further [$other getNet] }
                }
            }
        }
        set nets $further
    }
    return ""
}

# pins of a group lie west to east in the order of the groups: {group pins} pairs
proc check_group_order {name groups} {
    set wrong {}
    set spans {}
    foreach {group bterms} $groups {
        if {![llength $bterms]} {
            lappend wrong "no $group pins"
            continue
        }
        set xs [lmap bterm $bterms { pin_x $bterm }]
        lappend spans [list $group [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    }
    for {set index 1} {$index < [llength $spans]} {incr index} {
        lassign [lindex $spans [expr {$index - 1}]] before low_before high_before
        lassign [lindex $spans $index] group low high
        if {$low <= $high_before} { lappend wrong "$group starts at [format %.3f [um $low]] um, west of the end of $before" }
    }
    check $name [expr {![llength $wrong]}] \
        "[join [lmap span $spans { format {%s %.1f to %.1f} [lindex $span 0] [um [lindex $span 1]] [um [lindex $span 2]] }] {; }]; wrong: [listed $wrong]"
}

set lefs [join [lmap lef $::env(CHECK_LEFS) { file tail $lef }] ", "]
puts "check_floorplan: $stage layouts, views $lefs"
set figures [dict create]

# ---------------------------------------------------------------- top level
if {[need_file top $::env(TOP_DEF)]} {
    set block [open_def $::env(TOP_DEF) top]
    set die [$block getDieArea]
    puts "check_floorplan: top $::env(TOP_DEF), die [um [$die dx]] x [um [$die dy]] um"

    # slices in a row on the south edge, in channel order
    set slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "mae_slice"} { lappend slices [list [$inst getName] $inst] }
    }
    set slices [lmap pair [lsort -dictionary -index 0 $slices] { lindex $pair 1 }]
    set names [lmap inst $slices { $inst getName }]
    check slices/count [expr {$names eq {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5}}] "instances: $names"
    dict set figures slices [llength $slices]
    set row_ok 1
    set detail {}
    set last_x ""
    foreach inst $slices {
        set box [$inst getBBox]
        set y [um [expr {[$box yMin] - [$die yMin]}]]
        lappend detail [format "%s at (%.3f, %.3f) %s" [$inst getName] [um [$box xMin]] $y [$inst getOrient]]
        if {$y < 4.5 || $y > 5.5 || [$inst getOrient] ne "R0" || ![$inst isFixed]} { set row_ok 0 }
        if {$last_x ne "" && [$box xMin] <= $last_x} { set row_ok 0 }
        set last_x [$box xMin]
    }
    check slices/row [expr {$row_ok && [llength $slices] == 6}] \
        "fixed, upright, on a 5 um row strip, west to east: [join $detail {; }]"

    # channels
    set widths {}
    for {set index 1} {$index < [llength $slices]} {incr index} {
        lappend widths [um [expr {[[[lindex $slices $index] getBBox] xMin] - [[[lindex $slices [expr {$index - 1}]] getBBox] xMax]}]]
    }
    set widest [expr {[llength $widths] ? [tcl::mathfunc::max {*}$widths] : 1e9}]
    set narrowest [expr {[llength $widths] ? [tcl::mathfunc::min {*}$widths] : -1}]
    check slices/channels [expr {[llength $widths] == 5 && $widest <= 12.0 && $narrowest > 0}] \
        "channel widths [join [lmap w $widths { format %.3f $w }] {, }] um (at most 12)"

    # Keep-out: 30 x 30 um, centred over slice 3 in x and halfway between the slices' tops
    # and the die's north edge in y. Its contents are judged on that square, whatever
    # blockages the layout holds.
    if {[llength $slices] != 6} {
        check keepout/cells 0 "cannot run: the keep-out is placed by slice 3, and the slices are not in their row"
    } else {
        set slice3 [[lindex $slices 3] getBBox]
        set strip_y1 [tcl::mathfunc::max {*}[lmap inst $slices { [$inst getBBox] yMax }]]
        set centre_x [expr {([$slice3 xMin] + [$slice3 xMax]) / 2.0}]
        set centre_y [expr {($strip_y1 + [$die yMax]) / 2.0}]
        set half [expr {15.0 * $dbu}]
        set k1 [expr {round($centre_x - $half)}]; set k2 [expr {round($centre_x + $half)}]
        set l1 [expr {round($centre_y - $half)}]; set l2 [expr {round($centre_y + $half)}]
        set square [format "(%.3f %.3f) to (%.3f %.3f)" [um $k1] [um $l1] [um $k2] [um $l2]]

        set blockage ""
        set offset 1e9
        foreach candidate [$block getBlockages] {
            set box [$candidate getBBox]
            if {abs([um [$box dx]] - 30.0) > 0.1 || abs([um [$box dy]] - 30.0) > 0.1} continue
            set distance [um [expr {max(abs([$box xMin] - $k1), abs([$box yMin] - $l1))}]]
            if {$distance < $offset} {
                set offset $distance
                set blockage $box
            }
        }
        if {$blockage eq ""} {
            check keepout/blockage 0 "no 30 x 30 um placement blockage; the keep-out is $square"
        } else {
            check keepout/blockage [expr {$offset <= 0.5}] [format \
                "placement blockage (%.3f %.3f) to (%.3f %.3f), %.3f um from the keep-out %s" \
                [um [$blockage xMin]] [um [$blockage yMin]] [um [$blockage xMax]] [um [$blockage yMax]] $offset $square]
        }
        if {$stage eq "placed"} {
            set obstructed {}
            foreach obstruction [$block getObstructions] {
                set box [$obstruction getBBox]
                if {[$box xMin] <= $k1 && [$box xMax] >= $k2 && [$box yMin] <= $l1 && [$box yMax] >= $l2} {
                    lappend obstructed [[$box getTechLayer] getName]
                }
            }
            set missing [lmap name {M1 M2 M3 M4 M5} { if {$name in $obstructed} continue; set name }]
            check keepout/routing_blockages [expr {![llength $missing]}] \
                "routing blockages over the keep-out on [lsort -unique $obstructed]; missing: [listed $missing]"
        }
        set cells {}
        foreach inst [$block getInsts] {
            if {[overlaps [$inst getBBox] $k1 $l1 $k2 $l2]} { lappend cells [$inst getName] }
        }
        check keepout/cells [expr {![llength $cells]}] "[llength $cells] cells in $square: [listed $cells]"
        set rows {}
        foreach row [$block getRows] { if {[overlaps [$row getBBox] $k1 $l1 $k2 $l2]} { lappend rows [$row getName] } }
        check keepout/rows [expr {![llength $rows]}] "[llength $rows] rows in the keep-out: [listed $rows]"
        # supply and signal wires and vias on M1 to M5 (a via counts by its lower layer, so V5 counts)
        set low {}
        set shapes 0
        foreach net [$block getNets] {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[overlaps $box $k1 $l1 $k2 $l2] && [box_level $box] <= 5} { lappend low [$net getName] }
                }
            }
            foreach shape [wire_shapes $net] {
                incr shapes
                lassign $shape level x1 y1 x2 y2
                if {$level <= 5 && $x2 > $k1 && $x1 < $k2 && $y2 > $l1 && $y1 < $l2} { lappend low [$net getName] }
            }
        }
        set low [lsort -unique $low]
        if {$stage eq "final" && $shapes == 0} {
            check keepout/wires 0 "cannot run: the routed top holds no signal wires"
        } else {
            check keepout/wires [expr {![llength $low]}] \
                "nets with wires or vias on M1 to M5 in the keep-out: [llength $low] ([listed $low]); $shapes signal wire pieces read; M6 and above may cross"
        }
    }

    # pins: l2_, cph_ and the slice's scan bits north over their slice, mc_ south under it
    set wrong {}
    set counts [dict create]
    set groups [dict create]
    set middle {}
    foreach bterm [signal_bterms $block] {
        set name [$bterm getName]
        set edge [pin_edge $bterm]
        dict incr counts $edge
        set want north
        set over ""
        if {[regexp {^(l2|cph)_(\d)_} $name -> kind over]} {
        } elseif {[regexp {^mc_(\d)_} $name -> over]} {
            set want south
        } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> kind bit] && $bit < 48} {
            set over [expr {$bit / 8}]
        } else {
            lappend middle $bterm
        }
        if {$over ne ""} { dict lappend groups $want,$over $bterm }
        if {$edge ne $want} { lappend wrong "$name on $edge" ; continue }
        if {$over ne "" && $over < [llength $slices]} {
            set box [[lindex $slices $over] getBBox]
            set x [pin_x $bterm]
            if {$x < [$box xMin] || $x > [$box xMax]} { lappend wrong "$name not over u_slice$over" }
        }
        if {[lindex [lsort -command {apply {{a b} { expr {[layer_index $a] - [layer_index $b]} }}} [pin_layers $bterm]] end] ni {M1 M2 M3 M4 M5 M6 M7}} {
            lappend wrong "$name above M7"
        }
    }
    check pins/top_sides [expr {![llength $wrong] && [dict size $counts]}] \
        "[join [lmap {edge count} $counts { list $edge $count }] {, }]; wrong: [listed $wrong]"

    # Channel order: each slice's pins west of the next slice's on both edges. A port wired
    # straight to its slice stands right above or below that pin. The others fill the free
    # tracks between them, each the westmost left, so their name order shows only in part
    # and is not judged.
    set wrong {}
    foreach edge {north south} {
        for {set index 1} {$index < [llength $slices]} {incr index} {
            set before [expr {[dict exists $groups $edge,[expr {$index - 1}]] ? [dict get $groups $edge,[expr {$index - 1}]] : {}}]
            set after [expr {[dict exists $groups $edge,$index] ? [dict get $groups $edge,$index] : {}}]
            if {![llength $before] || ![llength $after]} {
                lappend wrong "no $edge pins of slice [expr {[llength $before] ? $index : $index - 1}]"
                continue
            }
            set east [tcl::mathfunc::max {*}[lmap b $before { pin_x $b }]]
            set west [tcl::mathfunc::min {*}[lmap b $after { pin_x $b }]]
            if {$west <= $east} { lappend wrong "$edge pins of slice $index start west of those of slice [expr {$index - 1}]" }
        }
    }
    set straight 0
    set loose_count 0
    dict for {key bterms} $groups {
        lassign [split $key ,] edge index
        if {$index >= [llength $slices]} continue
        set inst [lindex $slices $index]
        set slice_top [[$inst getBBox] yMax]
        set loose {}
        foreach bterm $bterms {
            # Scan ports join their slice only when the chains are stitched, after the pins
            # stand, so they count among the others.
            set iterm [expr {[string match scan_* [$bterm getName]] ? "" : [slice_pin_of $bterm $inst]}]
            if {$iterm eq ""} {
                lappend loose $bterm
                continue
            }
            set pin [$iterm getBBox]
            set pin_side [expr {[$pin yMin] >= $slice_top - $dbu ? "north" : "south"}]
            if {$pin_side ne $edge} {
                lappend loose $bterm
                continue
            }
            incr straight
            set offset [um [expr {[pin_x $bterm] - ([$pin xMin] + [$pin xMax]) / 2}]]
            if {abs($offset) > 0.01} { lappend wrong [format "%s %.3f um from its slice pin" [$bterm getName] $offset] }
        }
        incr loose_count [llength $loose]
    }
    check pins/top_order [expr {![llength $wrong] && $straight > 0}] \
        "slices' pins in channel order on both edges, $straight pins right above or below their slice pin, $loose_count others over their slice; wrong: [listed $wrong]"

    # clock, reset, scan enable and the top's own chains near the middle of the north edge
    set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set clock [$block findBTerm clk]
    if {$clock eq "NULL"} {
        check pins/top_clock 0 "no clk port"
    } else {
        set offset [um [expr {[pin_x $clock] - $centre}]]
        check pins/top_clock [expr {[pin_edge $clock] eq "north" && abs($offset) <= 2.0}] \
            [format "clk on the %s edge, %.3f um from its middle" [pin_edge $clock] $offset]
    }
    set wrong {}
    foreach bterm $middle {
        set offset [um [expr {[pin_x $bterm] - $centre}]]
        if {[pin_edge $bterm] ne "north" || abs($offset) > 20.0} { lappend wrong [format "%s %.1f um off" [$bterm getName] $offset] }
    }
    check pins/top_middle [expr {![llength $wrong] && [llength $middle] == 19}] \
        "[llength $middle] ports (clock, reset, scan enable, the top's chains) within 20 um of the middle of the north edge; wrong: [listed $wrong]"

    # cell flavours
    dict set figures top_flavour [check_flavour slvt/top $block]

    # Routing layers: the flow and the placed layout keep the top to M7. The routed layout's
    # layers are judged by the sign-off command's routing check.
    if {$stage eq "placed"} {
        set flow_layer [flow_top_layer $::env(TOP_FLOW)]
        check layers/top_flow [expr {$flow_layer eq "M7"}] "signal routing of $::env(TOP_FLOW) up to '$flow_layer' (M7 wanted)"
        lassign [used_top_layers] signal supply
        check layers/top_used [expr {$signal <= 7}] "signal wires and pins reach layer $signal"
    }

    # scan: the slices' bits go straight to their slice, the top's own eight chains pass its flip-flops
    set straight 1
    set broken {}
    for {set bit 0} {$bit < 48} {incr bit} {
        set inst [$block findInst u_slice[expr {$bit / 8}]]
        set scan_in [$block findBTerm "scan_in\[$bit\]"]
        set pin [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm "scan_out\[[expr {$bit % 8}]\]"]}]
        if {$scan_in eq "NULL" || $pin eq "NULL" || [$scan_in getNet] eq "NULL" || [$pin getNet] eq "NULL"} {
            set straight 0
            lappend broken $bit
            continue
        }
        if {![reaches [$scan_in getNet] $inst "scan_in\[[expr {$bit % 8}]\]" ""] || \
            ![reaches [$pin getNet] "" "" "scan_out\[$bit\]"]} {
            set straight 0
            lappend broken $bit
        }
    }
    check scan/top_to_slices $straight "scan_in and scan_out bits 0 to 47 reach scan_in and scan_out of their slice; broken: [listed $broken 10]"
    check_chains scan/top_chains {48 49 50 51 52 53 54 55}
}

# ---------------------------------------------------------------- slice floorplan
# The floorplan holds the synthesized netlist, whose cells set the outline by the 53% rule.
if {[need_file slice/utilization $::env(SLICE_FLOORPLAN_DEF)]} {
    set block [open_def $::env(SLICE_FLOORPLAN_DEF) slice_floorplan]
    set core [$block getCoreArea]
    puts "check_floorplan: slice floorplan $::env(SLICE_FLOORPLAN_DEF), core [um [$core dx]] x [um [$core dy]] um"

    # 53% rule: the scan netlist's cells over the core less the SRAMs, flip-flops at their scan twins
    set cell_area 0.0
    set macro_area 0.0
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            lappend macros [list [$inst getName] [[$inst getBBox] xMin] [[$inst getBBox] yMin] [$inst getOrient]]
            continue
        }
        if {[$master getType] ne "CORE"} continue
        if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
            set twin [[ord::get_db] findMaster SDFHx${drive}_$suffix]
            set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
        }
        set cell_area [expr {$cell_area + $area}]
    }
    set free [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
    set utilization [expr {$free > 0 ? 100.0 * $cell_area / $free : 0}]
    check slice/utilization [expr {abs($utilization - 53.0) <= 1.0}] \
        [format "%.2f%% (%.0f um2 of cells over %.0f um2 of core less SRAMs; 53%% within a point)" $utilization $cell_area $free]
    set outline [list [[$block getDieArea] ll] [[$block getDieArea] ur] [$core ll] [$core ur] [lsort -index 0 $macros]]

    # SRAMs: the edge with their pins faces rows of logic, never the core's edge or another SRAM
    if {$stage eq "placed"} {
        set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
        set wrong {}
        set facing [dict create]
        foreach inst $macros {
            set box [$inst getBBox]
            set xs {}
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
                set pin [$iterm getBBox]
                lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
            }
            if {![llength $xs]} { lappend wrong "[$inst getName] has no signal pins"; continue }
            set mean [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
            set side [expr {$mean < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
            set reach [expr {2 * $dbu}]
            if {$side eq "west"} {
                set x1 [expr {[$box xMin] - $reach}]; set x2 [$box xMin]
            } else {
                set x1 [$box xMax]; set x2 [expr {[$box xMax] + $reach}]
            }
            set y1 [$box yMin]; set y2 [$box yMax]
            if {$x1 < [$core xMin] || $x2 > [$core xMax]} { lappend wrong "[$inst getName] faces the core's $side edge"; continue }
            foreach other $macros {
                if {$other ne $inst && [overlaps [$other getBBox] $x1 $y1 $x2 $y2]} { lappend wrong "[$inst getName] faces [$other getName]" }
            }
            set rows 0
            foreach row [$block getRows] { if {[overlaps [$row getBBox] $x1 $y1 $x2 $y2]} { incr rows } }
            if {$rows == 0} { lappend wrong "[$inst getName] faces no rows on its $side" }
            dict set facing [$inst getName] [list [[$inst getMaster] getName] $side [$inst getOrient]]
        }
        # the four data SRAMs stand in two pairs whose pin edges face across one channel
        set data [lsort [lmap inst $macros { if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue; set inst }]]
        set data [lsort -integer -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $data]
        set pairs 0
        if {[llength $data] == 4} {
            foreach {west east} $data {
                if {[lindex [dict get $facing [$west getName]] 1] eq "east" && [lindex [dict get $facing [$east getName]] 1] eq "west"} { incr pairs }
            }
        }
        check macros/orientation [expr {![llength $wrong] && [llength $macros] && $pairs == 2}] \
            "[llength $macros] SRAMs, [join [lmap {name info} $facing { format {%s %s pins %s} [lindex $info 2] [lindex $info 0] [lindex $info 1] }] {; }]; data pairs facing $pairs of 2; wrong: [listed $wrong]"
    }
}

# ---------------------------------------------------------------- slice placed or routed
if {[need_file slice $::env(SLICE_DEF)]} {
    set block [open_def $::env(SLICE_DEF) slice]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    puts "check_floorplan: slice $stage $::env(SLICE_DEF), die [um [$die dx]] x [um [$die dy]] um"

    # The 53% rule holds here too only if the outline and SRAMs are the floorplan's.
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [list [$inst getName] [[$inst getBBox] xMin] [[$inst getBBox] yMin] [$inst getOrient]]
        }
    }
    set here [list [$die ll] [$die ur] [$core ll] [$core ur] [lsort -index 0 $macros]]
    if {![info exists outline]} {
        check slice/outline 0 "cannot run: the floorplan was not read"
    } else {
        set same [expr {$here eq $outline}]
        set detail [format "die %.3f x %.3f um, core %.3f x %.3f um, %d SRAMs" [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] [llength $macros]]
        if {$same} {
            set detail [format "%s, as in the floorplan, so its %.2f%% holds here" $detail $utilization]
        } else {
            lassign [concat [lindex $outline 1] [lindex $outline 2] [lindex $outline 3]] die_x die_y core_x1 core_y1 core_x2 core_y2
            set moved {}
            foreach macro [lindex $here 4] {
                if {$macro ni [lindex $outline 4]} { lappend moved [lindex $macro 0] }
            }
            set detail [format "%s; the floorplan's die is %.3f x %.3f um and core %.3f x %.3f um, with %d SRAMs placed elsewhere (%s), so this layout is not built on it and the 53%% rule cannot be judged here" \
                $detail [um $die_x] [um $die_y] [um [expr {$core_x2 - $core_x1}]] [um [expr {$core_y2 - $core_y1}]] [llength $moved] [listed $moved]]
        }
        check slice/outline $same $detail
    }

    # pins: crossbar, cipher, clock, reset and scan north, memory links south
    set wrong {}
    set counts [dict create]
    set edge_of [dict create]
    foreach bterm [signal_bterms $block] {
        set name [$bterm getName]
        set edge [pin_edge $bterm]
        dict incr counts $edge
        if {[string match mc_* $name]} { set want south } else { set want north }
        if {![regexp {^(xb_|cph_|mc_|scan_|clk$|rst_n$)} $name]} { lappend wrong "$name unexpected" }
        if {$edge ne $want} { lappend wrong "$name on $edge" }
    }
    check pins/slice_sides [expr {![llength $wrong] && [dict size $counts]}] \
        "[join [lmap {edge count} $counts { list $edge $count }] {, }]; wrong: [listed $wrong]"

    # pin order, west to east
    set core_x1 [$core xMin]
    set core_x2 [$core xMax]
    set wrong {}
    set clock [$block findBTerm clk]
    set middle [expr {($core_x1 + $core_x2) / 2.0}]
    if {$clock eq "NULL"} {
        lappend wrong "no clk"
    } elseif {abs([um [expr {[pin_x $clock] - $middle}]]) > 1.0} {
        lappend wrong [format "clk %.3f um from the middle" [um [expr {[pin_x $clock] - $middle}]]]
    }
    set chains [llength [lmap b [signal_bterms $block] { if {![string match scan_in* [$b getName]]} continue; set b }]]
    set column [expr {($core_x2 - $core_x1) / double(max($chains, 1))}]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set in [$block findBTerm "scan_in\[$chain\]"]
        set out [$block findBTerm "scan_out\[$chain\]"]
        if {$in eq "NULL" || $out eq "NULL"} {
            lappend wrong "chain $chain lacks a scan pin"
            continue
        }
        set want [expr {$core_x1 + ($chain + 0.5) * $column}]
        set pair [expr {([pin_x $in] + [pin_x $out]) / 2.0}]
        if {abs([um [expr {$pair - $want}]]) > 1.0 || [pin_x $in] >= [pin_x $out]} {
            lappend wrong [format "scan pins of chain %d %.3f um from the middle of its eighth" $chain [um [expr {$pair - $want}]]]
        }
    }
    check pins/slice_clock_scan [expr {![llength $wrong] && $chains == 8}] \
        "clk nearest the middle of the north edge, scan_in and scan_out of each of $chains chains over the middle of its eighth of the core; wrong: [listed $wrong]"
    set groups {}
    foreach pattern {xb_req_* cph_req_* rst_n scan_en cph_rsp_* xb_rsp_*} { lappend groups $pattern [named $block $pattern] }
    check_group_order pins/slice_north_order $groups
    set groups {}
    foreach pattern {mc_trreq_* mc_trdat_* mc_twreq_* mc_rreq_* mc_wreq_* mc_rdat_*} { lappend groups $pattern [named $block $pattern] }
    check_group_order pins/slice_south_order $groups

    # cell flavours
    dict set figures slice_flavour [check_flavour slvt/slice $block]

    # Routing layers: the flow and the placed layout keep the slice to M6. The routed layout's
    # layers are judged by the sign-off command's routing check.
    if {$stage eq "placed"} {
        set flow_layer [flow_top_layer $::env(SLICE_FLOW)]
        check layers/slice_flow [expr {$flow_layer eq "M6"}] "signal routing of $::env(SLICE_FLOW) up to '$flow_layer' (M6 wanted)"
        lassign [used_top_layers] signal supply
        check layers/slice_used [expr {$signal <= 6 && $supply <= 6 && $supply > 0}] \
            "signal wires and pins reach layer $signal, supply wires layer $supply (M6 at most)"
    }
    check_chains scan/slice_chains {0 1 2 3 4 5 6 7}
}

# ---------------------------------------------------------------- whole block
# SLVT share over the top's cells and every slice's
if {[dict exists $figures top_flavour] && [dict exists $figures slice_flavour]} {
    lassign [dict get $figures top_flavour] top_slvt top_cells
    lassign [dict get $figures slice_flavour] slice_slvt slice_cells
    set count [dict get $figures slices]
    set slvt [expr {$top_slvt + $count * $slice_slvt}]
    set cells [expr {$top_cells + $count * $slice_cells}]
    set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
    check slvt/block [expr {$cells > 0 && $share <= 28.0}] \
        [format "%d of %d cells SLVT over the top and %d slices, %.2f%% (at most 28%%)" $slvt $cells $count $share]
} else {
    check slvt/block 0 "cannot run: the share of both levels is needed"
}

if {$stage eq "final"} {
    note "routing layers of the routed layouts are judged by the sign-off command's routing check"
}
finish
