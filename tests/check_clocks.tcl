# Clock insertion delay and skew of one level at one corner, and across the levels at the top

set failures 0
set passes 0
proc check {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
        incr ::passes
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}
proc finish {} {
    puts "$::passes passed, $::failures failed"
    exit [expr {$::failures > 0}]
}
proc listed {items {most 5}} {
    if {![llength $items]} { return none }
    set shown [lrange [lsort -dictionary $items] 0 [expr {$most - 1}]]
    if {[llength $items] > $most} { lappend shown "and [expr {[llength $items] - $most}] more" }
    join $shown {, }
}

# inputs
foreach variable {LEVEL CORNER LEFS LIBS DEF SPEF SDC FIGURES} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        check inputs 0 "cannot run: $variable is not set"
        finish
    }
}
set level $::env(LEVEL)
set corner $::env(CORNER)
set item clocks/${level}_$corner
# SPEF=estimate times a layout before routing from its placement, with the kit's wire RC (RC_TCL).
set estimate [expr {$::env(SPEF) eq "estimate"}]
if {$estimate && (![info exists ::env(RC_TCL)] || $::env(RC_TCL) eq "")} {
    check $item 0 "cannot run: estimating needs RC_TCL"
    finish
}
set needed [concat $::env(LEFS) $::env(LIBS) $::env(DEF) $::env(SDC) [expr {$estimate ? $::env(RC_TCL) : $::env(SPEF)}]]
if {$level eq "top"} {
    if {![info exists ::env(SLICE_FIGURES)]} {
        check $item 0 "cannot run: SLICE_FIGURES is not set"
        finish
    }
    lappend needed $::env(SLICE_FIGURES)
}
foreach path $needed {
    if {![file readable $path]} {
        check $item 0 "cannot run: no file '$path'"
        finish
    }
}

foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_def $::env(DEF)
set block [ord::get_db_block]

# A case under tests/cases damages the layout in memory before timing, so that a check can
# be seen to fail. It gets the level and the block.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "check_clocks: case $::env(CHECK_CASE) on $level"
    namespace eval ::case [list set level $level]
    namespace eval ::case [list set block $block]
    namespace eval ::case [list source $::env(CHECK_CASE)]
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$estimate} {
    source $::env(RC_TCL)
    estimate_parasitics -placement
    set item $item/estimated
} else {
    read_spef $::env(SPEF)
}
set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
set window [expr {0.05 * $period}]
puts [format "check_clocks: %s at %s, clock %s of %.1f ps, %s" $level $corner [get_name $clock] $period $::env(DEF)]

# Late rising arrival at each clock pin, against the clock port. A pin that no clock reaches
# has none, and is listed apart.
proc arrivals {pins} {
    set found [dict create]
    set missing {}
    foreach pin $pins {
        set time [get_property $pin arrival_max_rise]
        if {![string is double -strict $time] || abs($time) > 1e6} {
            lappend missing [get_full_name $pin]
        } else {
            dict set found [get_full_name $pin] $time
        }
    }
    list $found $missing
}
proc spread {times} {
    if {![llength $times]} { return {0 0 0 0} }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    list [llength $times] $low [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}] $high
}
proc describe {figures} {
    lassign $figures count low mean high
    format "%d at %.1f to %.1f ps (mean %.1f, skew %.1f)" $count $low $high $mean [expr {$high - $low}]
}

# register clock pins of this level, without clock gates and, at the top, the slices
proc register_clock_pins {} {
    lmap pin [all_registers -clock_pins] {
        set inst [get_cells -of_objects $pin]
        set cell [get_property $inst ref_name]
        if {[string match ICG* $cell] || $cell eq "mae_slice"} continue
        set pin
    }
}
# clock pins of the registers that a set of pins reaches or is reached from
proc facing_registers {pins direction} {
    if {$direction eq "from"} {
        set ends [get_fanout -from $pins -endpoints_only]
    } else {
        set ends [get_fanin -to $pins -startpoints_only]
    }
    set clocks {}
    foreach pin $ends {
        if {[get_property $pin is_port]} continue
        set inst [get_cells -of_objects $pin]
        if {[get_property $inst ref_name] eq "mae_slice"} continue
        foreach clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"] { lappend clocks $clock_pin }
    }
    lsort -unique $clocks
}

# every register of the level
lassign [arrivals [register_clock_pins]] registers missing
set figures [spread [dict values $registers]]
check $item [expr {![llength $missing] && [lindex $figures 0] > 0 && [lindex $figures 1] > 0}] \
    "registers [describe $figures] after the clock port, late arrivals with derates; [llength $missing] without a clock arrival: [listed $missing]"

if {$level eq "slice"} {
    # the registers behind the crossbar pins, which the top's registers face
    set inputs [get_ports -filter "direction == input" xb_*]
    set outputs [get_ports -filter "direction == output" xb_*]
    set facing [concat [facing_registers $inputs from] [facing_registers $outputs to]]
    lassign [arrivals $facing] crossbar crossbar_missing
    set crossbar_figures [spread [dict values $crossbar]]
    check $item/crossbar [expr {![llength $crossbar_missing] && [lindex $crossbar_figures 0] > 0}] \
        "crossbar registers [describe $crossbar_figures]; [llength $crossbar_missing] without a clock arrival"
    set channel [open $::env(FIGURES) w]
    puts $channel "corner $corner"
    puts $channel "registers $figures"
    puts $channel "crossbar $crossbar_figures"
    close $channel
    finish
}

# ---------------------------------------------------------------- top: across the levels
# A slice's registers are seen from the top's clock port at the arrival on its clock pin plus
# their latency inside the slice, which the slice's run at the same corner wrote. That run
# leaves out the port's driving cell, as the slice's views do, so that the top's own driver
# counts once. The top's registers that face a slice over the crossbar (xb_* pins) must lie
# with that slice's crossbar registers within 5% of the period (37 ps) of their joint mean,
# the window that sign-off holds each level's port registers to.
set channel [open $::env(FIGURES) w]
puts $channel "corner $corner"
puts $channel "registers $figures"
close $channel
set channel [open $::env(SLICE_FIGURES)]
set slice_figures [dict create]
foreach line [split [read $channel] \n] {
    if {[llength $line]} { dict set slice_figures [lindex $line 0] [lrange $line 1 end] }
}
close $channel
if {![dict exists $slice_figures corner] || [dict get $slice_figures corner] ne $corner
    || ![dict exists $slice_figures crossbar] || [lindex [dict get $slice_figures crossbar] 0] == 0} {
    check $item/levels 0 "cannot run: $::env(SLICE_FIGURES) holds no crossbar figures of corner $corner"
    finish
}
lassign [dict get $slice_figures crossbar] slice_count slice_low slice_mean slice_high
lassign [dict get $slice_figures registers] - all_low all_mean all_high

set slices [lsort -dictionary [lmap inst [get_cells -hierarchical *] {
    if {[get_property $inst ref_name] ne "mae_slice"} continue
    get_full_name $inst
}]]
if {![llength $slices]} {
    check $item/levels 0 "cannot run: no slice in the top"
    finish
}
set worst 0.0
set worst_slice none
set wrong {}
set lines {}
foreach slice $slices {
    set clock_pin [get_pins $slice/clk]
    set pin_arrival [get_property $clock_pin arrival_max_rise]
    if {![string is double -strict $pin_arrival] || abs($pin_arrival) > 1e6} {
        lappend wrong "$slice/clk has no clock arrival"
        continue
    }
    set inputs [get_pins -of_objects [get_cells $slice] -filter "direction == input && name =~ xb_*"]
    set outputs [get_pins -of_objects [get_cells $slice] -filter "direction == output && name =~ xb_*"]
    set facing [concat [facing_registers $inputs to] [facing_registers $outputs from]]
    lassign [arrivals $facing] top_facing top_missing
    lassign [spread [dict values $top_facing]] top_count top_low top_mean top_high
    if {$top_count == 0 || [llength $top_missing]} {
        lappend wrong "$slice: $top_count facing registers, [llength $top_missing] without a clock arrival"
        continue
    }
    # joint mean of both groups, seen from the top's clock port
    set seen_low [expr {$pin_arrival + $slice_low}]
    set seen_mean [expr {$pin_arrival + $slice_mean}]
    set seen_high [expr {$pin_arrival + $slice_high}]
    set mean [expr {($top_count * $top_mean + $slice_count * $seen_mean) / double($top_count + $slice_count)}]
    set off [tcl::mathfunc::max [expr {abs($top_low - $mean)}] [expr {abs($top_high - $mean)}] \
        [expr {abs($seen_low - $mean)}] [expr {abs($seen_high - $mean)}]]
    if {$off > $worst} {
        set worst $off
        set worst_slice $slice
    }
    if {$off > $window} { lappend wrong [format "%s %.1f ps" $slice $off] }
    set pin_slew [get_property $clock_pin slew_max_rise]
    lappend lines [format "%s: clock pin at %.1f ps with %.1f ps of slew, the slice's registers at %.1f to %.1f ps (its crossbar registers %.1f to %.1f), the top's %d facing them at %.1f to %.1f; %.1f ps from their joint mean of %.1f" \
        $slice $pin_arrival $pin_slew [expr {$pin_arrival + $all_low}] [expr {$pin_arrival + $all_high}] $seen_low $seen_high \
        $top_count $top_low $top_high $off $mean]
}
foreach line $lines { puts "check_clocks: $line" }
check $item/levels [expr {![llength $wrong] && [llength $lines] == [llength $slices]}] \
    [format "%d slices, crossbar registers of both levels at most %.1f ps from their joint mean (at most %.1f), worst at %s; wrong: %s" \
        [llength $slices] $worst $window $worst_slice [listed $wrong]]
finish
