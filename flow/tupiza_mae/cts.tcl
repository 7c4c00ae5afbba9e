# Clock tree of the top, then setup and hold repair at the slow and fast corners
#
# The clock enters at the middle of the north edge. A root buffer there feeds two trunks
# along the strip. The slice trunk runs just above the slices and drives each slice's clock
# pin through a driver of its own. The register trunk starts with a delay chain, common to
# all the top's registers, and drives two taps over each slice, one for the clock gates and
# one for the registers without a gate; the tree builder makes the leaves below each tap and
# behind each gate. The chain clocks the top's registers later than the slice pins by the
# slice's own insertion delay, as its views give it, so that a register of the top and the
# slice register it talks to see the same edge. clock_balance.tcl evens it all out by hand.
source [file dirname [info script]]/setup.tcl
read_db $::env(START)
read_sdc $::env(TOP_SDC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)

set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -signal -resistance 0.0161 -capacitance 0.183
set_wire_rc -clock -layer M5
layout_effort high

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {int(round($value * $::dbu))} }

set trunk_cell BUFx12f_ASAP7_75t_L
set tap_cell BUFx16f_ASAP7_75t_L
set driver_cell BUFx8_ASAP7_75t_L
set delay_cell BUFx4f_ASAP7_75t_L

# The longest trunk wire without a repeater, so that slews stay sharp once routed on M4 to M7
set span 60.0

# places
set die [$block getDieArea]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set center_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set top_y [um [$die yMax]]

set slices [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mae_slice"} continue
    $inst getName
}]]
set strip_y [um [tcl::mathfunc::max {*}[lmap name $slices { [[$block findInst $name] getBBox] yMax }]]]
set slice_trunk_y [expr {$strip_y + 2.0}]
set register_trunk_y [expr {$strip_y + 40.0}]

# A new buffer at a place, to be legalized with the rest. Its output net takes another name
# than the buffer, since Verilog readers refuse a net and an instance of one name.
proc add_buffer {master name x y input} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# Repeaters from a net toward a point, first along y and then along x, evenly spaced; the
# last stands at the point. Returns the net that reaches it.
proc run_trunk {net name x1 y1 x2 y2 stages} {
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set along [expr {$length * $stage / $stages}]
        if {$along <= abs($y2 - $y1)} {
            set x $x1
            set y [expr {$y1 + ($y2 > $y1 ? $along : -$along)}]
        } else {
            set x [expr {$x1 + ($x2 > $x1 ? 1 : -1) * ($along - abs($y2 - $y1))}]
            set y $y2
        }
        set net [add_buffer $::trunk_cell ${name}_$stage $x $y $net]
    }
    return $net
}

# stages of a run of some length, no more than a span apart
proc stages {length} { expr {max(1, int(ceil($length / $::span - 1e-6)))} }

# sinks of the port's net: slice clock pins, registers and clock gates
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
}
foreach iterm $sinks { $iterm disconnect }

# root
set root_y [expr {$top_y - 2.0}]
set root_net [add_buffer $tap_cell clock_root $center_x $root_y $clock_net]

# Slice trunk: down the middle, then one branch to each slice's clock pin just above the
# slices, where a driver of its own feeds the pin. Every branch has as many repeaters as
# the longest needs, so that the branches differ only by their wires.
set slice_spine [run_trunk $root_net clock_slice_spine $center_x $root_y $center_x $slice_trunk_y \
    [stages [expr {$root_y - $slice_trunk_y}]]]
set slice_pins {}
set reach 0.0
foreach name $slices {
    lassign [[[$block findInst $name] findITerm clk] getAvgXY] ok pin_x pin_y
    set reach [expr {max($reach, abs([um $pin_x] - $center_x))}]
}
foreach name $slices {
    set index [string range $name end end]
    lassign [[[$block findInst $name] findITerm clk] getAvgXY] ok pin_x pin_y
    set net [run_trunk $slice_spine clock_slice_trunk_$index $center_x $slice_trunk_y [um $pin_x] $slice_trunk_y [stages $reach]]
    set driven [add_buffer $driver_cell clock_slice_$index [um $pin_x] [expr {$slice_trunk_y + 1.0}] $net]
    [[$block findInst $name] findITerm clk] connect $driven
    lappend slice_pins $name/clk
}

# Register trunk: the common delay chain down the middle, then one branch to each column.
# The chain starts near the slice's insertion less the leaves' own delay; once the leaves
# stand, the balance adds to it or lets the slice pins wait.
set insertion [slice_insertion]
set chain_length [expr {int(round(($insertion - 250.0) / 20.0))}]
set net $root_net
for {set stage 1} {$stage <= $chain_length} {incr stage} {
    set y [expr {$root_y - ($root_y - $register_trunk_y) * $stage / double($chain_length + 1)}]
    set net [add_buffer $delay_cell clock_delay_$stage [expr {$center_x + 2.0}] $y $net]
}
set chain_end $net
set register_spine [run_trunk $chain_end clock_register_spine [expr {$center_x + 2.0}] $y $center_x $register_trunk_y 1]

# columns: each slice's span, and half the channels on either side
set columns {}
foreach name $slices {
    set box [[$block findInst $name] getBBox]
    lappend columns [list $name [um [$box xMin]] [um [$box xMax]]]
}

# Each column has two taps from the same trunk: one feeds the clock gates, the other the
# registers that no gate serves. The gates and their own trees delay their registers, so
# the free tap is delayed by hand below to match.
set column_nets {}
set free_nets {}
foreach column $columns {
    lassign $column name x1 x2
    set index [string range $name end end]
    set middle [expr {($x1 + $x2) / 2.0}]
    set net [run_trunk $register_spine clock_register_trunk_$index $center_x $register_trunk_y $middle $register_trunk_y \
        [stages $reach]]
    dict set column_nets $index [add_buffer $tap_cell clock_column_$index $middle [expr {$register_trunk_y + 1.0}] $net]
    dict set free_nets $index [add_buffer $tap_cell clock_free_$index [expr {$middle + 3.0}] [expr {$register_trunk_y + 1.0}] $net]
}

# each register and clock gate to the tap of the column that holds it
set bounds {}
set previous 0.0
for {set index 0} {$index < [llength $columns]} {incr index} {
    set next [expr {$index + 1 < [llength $columns] ? ([lindex $columns $index 2] + [lindex $columns [expr {$index + 1}] 1]) / 2.0 : [um [$die xMax]]}]
    lappend bounds [list $index $previous $next]
    set previous $next
}
set column_flops [dict create]
set free_flops [dict create]
set gated_nets {}
proc behind {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated ne "NULL"} {
                lappend ::gated_nets $gated
                lappend found {*}[behind $gated]
            }
        } else {
            lappend found [$inst getName]
        }
    }
    return $found
}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "mae_slice"} continue
    lassign [$iterm getAvgXY] ok x y
    set x [um $x]
    foreach bound $bounds {
        lassign $bound index x1 x2
        if {$x >= $x1 && $x < $x2} break
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $iterm connect [dict get $column_nets $index]
        set gated [[$inst findITerm GCLK] getNet]
        lappend gated_nets $gated
        dict lappend column_flops $index {*}[behind $gated]
    } else {
        $iterm connect [dict get $free_nets $index]
        dict lappend free_flops $index [$inst getName]
    }
}
foreach index [lsort [dict keys $column_flops]] {
    puts "cts: column $index clocks [llength [dict get $column_flops $index]] registers behind gates and [llength [dict get $free_flops $index]] free"
}
puts "cts: [llength $gated_nets] gated clock nets"

# A gate's tree starts at the middle of its registers, and a gate that the placer left far
# from them broke the slew limit on the wire to its tree. Each gate moves to the middle of
# its registers, and the netlist's smallest gates give way to a stronger one of the same
# function.
set gate_master [$db findMaster ICGx3_ASAP7_75t_R]
foreach net $gated_nets {
    set sum_x 0
    set sum_y 0
    set count 0
    set gate ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$gate eq "" || $count == 0} continue
    if {[[$gate getMaster] getName] eq "ICGx1_ASAP7_75t_R"} { $gate swapMaster $gate_master }
    $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
detailed_placement

# Leaves below each tap and behind each gate. The trees of a column's few gates span the
# column, and their long wires broke the slew limit at the next buffer, so no tree wire
# runs over 50 um.
clock_tree_synthesis -clk_nets [lmap net [concat [dict values $column_nets] [dict values $free_nets] $gated_nets] { $net getName }] \
    -root_buf $tap_cell -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -max_slew 45 -max_skew 25 -no_tree_balance -distance_between_buffers 50

set_wire_rc -clock -layer M5
estimate_parasitics -placement

source [file dirname [info script]]/clock_balance.tcl

detailed_placement
global_connect

# Port budgets count from the registers' mean clock arrival, so the constraints are read
# again now that the tree stands.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# repair
# Hold is repaired with a few ps in hand at both corners; the delay cells, barred until
# now, pad an end with one cell where buffers would take two or three.
repair_design
repair_timing -setup
unset_dont_use {HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L \
    HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose -report_file_name $::env(BUILD)/5_cts.check.rpt

estimate_parasitics -placement
set stage 5_cts
source [file dirname [info script]]/report.tcl
save_stage 5_cts
