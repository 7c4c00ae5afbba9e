# Balance of the top's clock by hand, on the tree that cts.tcl builds
#
# The slice pins are evened out, then the columns' registers behind gates, then each
# column's free registers to those behind its gates. Last, the common chain grows (or the
# slice pins wait) until the registers' mean stands the slice's insertion delay after the
# slice pins. Times are late arrivals at the slow corner; a buffer is one step of delay.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_cell BUFx4f_ASAP7_75t_L

# registers behind a clock net, through buffers and gates
proc clock_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|ICG)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[clock_sinks [$output getNet]]
                }
            }
        } elseif {[regexp {^(SDF|DFF)} $master]} {
            lappend found [$inst getName]
        }
    }
    return $found
}

# clock pins of every nth register
proc sample {names every} {
    set pins {}
    set counter 0
    foreach name $names {
        if {[incr counter] % $every} continue
        lappend pins {*}[get_pins -quiet $name/CLK]
    }
    if {![llength $pins]} { error "clock: no register clock pin among [lindex $names 0] and the rest" }
    return $pins
}

set slices [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mae_slice"} continue
    $inst getName
}]]
set slice_pins [lmap name $slices { format %s/clk $name }]
set gated_pins {}
set free_pins {}
set gated_count {}
set free_count {}
foreach name $slices {
    set index [string range $name end end]
    set gated [clock_sinks [[[$block findInst clock_column_$index] findITerm Y] getNet]]
    set free [clock_sinks [[[$block findInst clock_free_$index] findITerm Y] getNet]]
    dict set gated_pins $index [sample $gated 4]
    dict set free_pins $index [sample $free 1]
    dict set gated_count $index [llength $gated]
    dict set free_count $index [llength $free]
}

proc mean {pins} { expr {[tcl::mathop::+ {*}[lmap pin $pins { get_property $pin arrival_max_rise }]] / [llength $pins]} }
proc column_means {} { lmap index [lsort [dict keys $::gated_pins]] { mean [dict get $::gated_pins $index] } }
proc free_means {} { lmap index [lsort [dict keys $::free_pins]] { mean [dict get $::free_pins $index] } }
proc slice_arrivals {} { lmap pin $::slice_pins { get_property [get_pins $pin] arrival_max_rise } }
proc register_mean {} {
    set sum 0.0
    set count 0
    foreach index [dict keys $::gated_pins] {
        set gated [dict get $::gated_count $index]
        set free [dict get $::free_count $index]
        set sum [expr {$sum + $gated * [mean [dict get $::gated_pins $index]] + $free * [mean [dict get $::free_pins $index]]}]
        incr count [expr {$gated + $free}]
    }
    expr {$sum / $count}
}
proc offset {} { expr {[register_mean] - [tcl::mathfunc::max {*}[slice_arrivals]]} }
proc latest {times} { lrepeat [llength $times] [tcl::mathfunc::max {*}$times] }
proc show {times} { join [lmap time $times { format %.1f $time }] " " }

# a buffer just ahead of a pin, beside the pin's driver
proc delay_pin {pin name} {
    set iterm [[[ord::get_db_block] findInst [file dirname $pin]] findITerm [file tail $pin]]
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell $::delay_cell -load_pins [list $pin] \
        -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu) + 1.0}]] \
        -buffer_name $name -net_name $name
}

# Buffers before each pin until its time meets its target; one buffer on the pin farthest
# behind measures the step.
proc trim {pins measure targets} {
    set times [$measure]
    set most 0.0
    set first -1
    set index 0
    foreach time $times target $targets {
        if {$target - $time > $most} {
            set most [expr {$target - $time}]
            set first $index
        }
        incr index
    }
    if {$most < 8.0} { return 0 }
    delay_pin [lindex $pins $first] clock_trim
    set step [expr {[lindex [$measure] $first] - [lindex $times $first]}]
    set added 1
    set index 0
    foreach pin $pins time $times target $targets {
        set count [expr {int(round(($target - $time) / $step)) - ($index == $first)}]
        for {set buffer 0} {$buffer < $count} {incr buffer} {
            delay_pin $pin clock_trim
            incr added
        }
        incr index
    }
    return $added
}

set column_taps [lmap index [lsort [dict keys $gated_pins]] { format clock_column_%s/A $index }]
set free_taps [lmap index [lsort [dict keys $gated_pins]] { format clock_free_%s/A $index }]
puts "clock: slice pins at [show [slice_arrivals]] ps"
puts "clock: registers behind gates at [show [column_means]] ps, free registers at [show [free_means]] ps"
foreach pass {1 2} {
    puts "clock: [trim $slice_pins slice_arrivals [latest [slice_arrivals]]] buffers even out the slice pins"
}
foreach pass {1 2} {
    puts "clock: [trim $column_taps column_means [latest [column_means]]] buffers even out the columns"
}
foreach pass {1 2} {
    puts "clock: [trim $free_taps free_means [column_means]] buffers bring the free registers to those behind gates"
}

# Each gate's registers, and each column's free registers, to the latest group. The tree
# builder does not balance the gates' trees with one another, and the column means above
# hide their spread: before this pass the gates' means lay 120 ps apart, and the hold
# repair padded some 7,800 ends of the L2 inputs and 5,000 scan inputs with delay cells,
# which filled the port and column bands.
set group_taps {}
set group_pins {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set registers [clock_sinks $gated]
    if {![llength $registers]} continue
    lappend group_taps [$inst getName]/CLK
    lappend group_pins [sample $registers [expr {[llength $registers] > 40 ? 4 : 1}]]
}
foreach index [lsort [dict keys $free_pins]] {
    lappend group_taps clock_free_$index/A
    lappend group_pins [dict get $free_pins $index]
}
proc group_means {} { lmap pins $::group_pins { mean $pins } }
proc spread {times} { expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]} }
puts [format "clock: %d groups of registers, means %.1f ps apart" [llength $group_taps] [spread [group_means]]]
foreach pass {1 2} {
    puts "clock: [trim $group_taps group_means [latest [group_means]]] buffers even out the groups"
}
puts [format "clock: group means %.1f ps apart" [spread [group_means]]]

# the registers the slice's insertion after the slice pins; the late arrivals carry the 5% derate
set target [expr {1.05 * [slice_insertion]}]
set before [offset]
set added 0
if {$before < $target - 8.0} {
    delay_pin clock_delay_1/A clock_delay_extra
    set step [expr {[offset] - $before}]
    set added [expr {1 + max(0, int(round(($target - [offset]) / $step)))}]
    for {set stage 1} {$stage < $added} {incr stage} {
        delay_pin clock_delay_1/A clock_delay_extra
    }
} elseif {$before > $target + 8.0} {
    set arrivals [slice_arrivals]
    set waits [trim $slice_pins slice_arrivals [lmap time $arrivals { expr {$time + $before - $target} }]]
    puts "clock: $waits buffers let the slice pins wait"
}
puts [format "clock: %d buffers in the chain added; registers %.1f ps after the slice pins, aim %.1f" $added [offset] $target]
puts "clock: slice pins at [show [slice_arrivals]] ps"
puts "clock: registers behind gates at [show [column_means]] ps, free registers at [show [free_means]] ps"
