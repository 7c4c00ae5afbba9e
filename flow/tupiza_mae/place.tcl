# Placement of the top's cells at the slow corner, with the slices fixed
source [file dirname [info script]]/setup.tcl
read_db $::env(BUILD)/3_pins.odb
read_sdc $::env(TOP_SDC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)

# The top routes signals from M2 to M7. Its long wires run east-west on M4 and M6, so
# estimates take the mean of their resistance and capacitance per micron.
set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -signal -resistance 0.0161 -capacitance 0.183
set_wire_rc -clock -layer M5

# The strip holds far more room than cells, so repairs may spend area on the crossings,
# and choose among all buffers for their repeaters.
layout_spend_area 60
layout_effort high

# Fences from the data flow: each L2 port's logic stays over its slice in a band along the
# north edge, near its pins, and each column's landing logic over its slice in a band along
# the strip's south edge, near the slice's crossbar pins. Only the one-cycle crossings run
# through the middle band between them, which stays free for their repeaters.
# A port or column owns its named registers and clock gates, and every gate in the fan-in
# of these (or of its own output ports) that no other port or column shares.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set slices [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mae_slice"} continue
    $inst getName
}]]
set strip_y [tcl::mathfunc::max {*}[lmap name $slices { [[$block findInst $name] getBBox] yMax }]]
# The crossings' repeaters and their wires run in the middle band between the fences, 145 um
# of the strip, which holds 4,600 tracks on M4 and M6 for the 3,700 wires; the wires cross
# the bands too. The bands are wide enough to keep their cells near 30% of the rows, since
# the router's routability check found the crowded places at the bands' inner edges, where
# every bus turns down to its cells. Each fence spans its slice alone, and the channels
# between slices stay free for the wires that enter a band from the side.
set port_band [expr {55 * $dbu}]
set column_band [expr {45 * $dbu}]
set edge_gap [expr {2 * $dbu}]

proc sequential {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}
}

# gates in the fan-in of some nets, up to registers, blocks and ports
proc fan_in {nets} {
    set seen [dict create]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[dict exists $seen $inst] || [sequential $inst]} continue
                dict set seen $inst 1
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
                }
            }
        }
        set nets $next
    }
    dict keys $seen
}

set owner [dict create]
set owners {}
foreach name $slices {
    regexp {(\d+)$} $name -> index
    foreach {group prefix ports} [list port_$index u_port$index. "l2_${index}_*" column_$index "gen_column\[$index\]." ""] {
        lappend owners $group
        set roots {}
        foreach inst [$block getInsts] {
            if {[string first $prefix [string map {\\ {}} [$inst getName]]] != 0} continue
            dict set owner $inst $group
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {CLK SI SE}} {
                    lappend roots [$iterm getNet]
                }
            }
        }
        if {$ports ne ""} {
            foreach bterm [$block getBTerms] {
                if {[string match $ports [$bterm getName]] && [$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
                    lappend roots [$bterm getNet]
                }
            }
        }
        foreach inst [fan_in $roots] { dict lappend claims $inst $group }
    }
}
dict for {inst groups} $claims {
    if {[dict exists $owner $inst]} continue
    if {[llength [lsort -unique $groups]] == 1} { dict set owner $inst [lindex $groups 0] }
}

foreach name $slices {
    regexp {(\d+)$} $name -> index
    set box [[$block findInst $name] getBBox]
    set x1 [$box xMin]
    set x2 [$box xMax]
    set bands [list port_$index [expr {[$die yMax] - $port_band}] [expr {[$die yMax] - $edge_gap}] \
        column_$index [expr {$strip_y + $edge_gap}] [expr {$strip_y + $column_band}]]
    foreach {group y1 y2} $bands {
        set region [odb::dbRegion_create $block $group]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region $x1 $y1 $x2 $y2
        set region_of($group) $region
    }
}
set counts [dict create]
dict for {inst group} $owner {
    $region_of($group) addInst $inst
    dict incr counts $group
}
dict for {group count} $counts { puts "place: fence $group holds $count cells" }

# Cells that repairs add join the fence in which they were put, so that legalizing keeps them there.
proc adopt {} {
    set adopted 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst isFixed]} continue
        set box [$inst getBBox]
        foreach group [array names ::region_of] {
            set region $::region_of($group)
            foreach boundary [$region getBoundaries] {
                if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] && \
                    [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
                    $region addInst $inst
                    incr adopted
                }
            }
        }
    }
    puts "place: $adopted new cells joined their fence"
}

# A first placement orders the scan chains.
global_placement -density 0.6
source [file dirname [info script]]/scan.tcl

# Every port gets a buffer at its pin, in the row strips beside it, of the regular threshold
# to spare the low-threshold share; a constant output takes a tie cell in its place.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R
source [file dirname [info script]]/ties.tcl

global_placement -timing_driven -density 0.4 -pad_left 2 -pad_right 2

# The slices drive their ports with cells sized for a short wire (their views give 450 ps
# of slew into 40 fF), so each slice output that leaves for the strip gets a strong buffer
# at its pin, just outside the slice, before the wires are repaired.
set pin_buffer_cell [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set pin_buffers 0
set pin_buffer_names {}
foreach name $slices {
    set slice [$block findInst $name]
    set slice_box [$slice getBBox]
    foreach iterm [$slice getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] ok x y
        set loads {}
        set far 0
        foreach load [$net getITerms] {
            if {$load eq $iterm} continue
            lappend loads $load
            lassign [$load getAvgXY] ok load_x load_y
            if {abs($load_x - $x) + abs($load_y - $y) > 10 * $dbu} { set far 1 }
        }
        foreach bterm [$net getBTerms] {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            if {abs([$box xMin] - $x) + abs([$box yMin] - $y) > 10 * $dbu} { set far 1 }
        }
        if {!$far} continue
        set buffer [odb::dbInst_create $block $pin_buffer_cell slice_output_$pin_buffers]
        set out [odb::dbNet_create $block slice_output_${pin_buffers}_net]
        foreach load $loads { $load disconnect; $load connect $out }
        foreach bterm [$net getBTerms] { $bterm disconnect; $bterm connect $out }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out
        set side [expr {$y >= [$slice_box yMax] - $dbu ? 1.5 : -1.5}]
        $buffer setLocation $x [expr {$y + int($side * $dbu)}]
        $buffer setPlacementStatus PLACED
        lappend pin_buffer_names slice_output_$pin_buffers
        incr pin_buffers
    }
}
# Repairs may add repeaters after these buffers, but never take them away.
set_dont_touch [get_cells $pin_buffer_names]
puts "place: $pin_buffers slice outputs got a buffer at their pin"

# The crossings get repeaters at least every 150 um before timing repair starts.
estimate_parasitics -placement
repair_design -max_wire_length 150 -slew_margin 20
adopt
detailed_placement
improve_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 0
repair_design
adopt
detailed_placement
check_placement -verbose

save_stage 4_place

# Placed timing at the slow corner with an ideal clock. Without their timing views the
# slices are black boxes, and the paths into and out of them are not timed.
estimate_parasitics -placement
set report $::env(BUILD)/4_place.timing.rpt
set out [open $report w]
puts $out [expr {[llength $::env(SLICE_LIBS)] ? "slices: timing views $::env(SLICE_LIBS)" : "slices: black boxes"}]
close $out
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_wns -digits 1
report_tns -digits 1
