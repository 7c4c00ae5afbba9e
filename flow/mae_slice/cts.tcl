# Channel slice clock tree, then setup and hold repair at the slow and fast corners
source flow/common/open.tcl

set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a tree of their own, clocked well ahead of the
# registers that talk to them. Their clock pins leave the clock net while the tree is
# built. Afterwards each SRAM gets a buffer of its own, half way to its clock pin from
# the nearest leaf buffer of the free-running tree and fed from that leaf's input, so that
# it is clocked with that leaf's registers; a clock pin takes 25 fF, too much to share a
# leaf.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend srams $pin
    $pin disconnect
}

# tree
# The clock enters at the middle of the north edge. The skew bound keeps the registers on
# port paths near the mean arrival that the port budgets count from. Each port path sees
# 5% derate on the whole insertion delay at both ends, so a short tree gives setup and
# hold at the ports room together. The tree is built of the two largest SLVT buffers
# with up to 100 um of M5 between them: with the smaller LVT buffers every 40 um it was
# 21 levels deep and 523 to 548 ps late at SS, and with these it is 10 levels and 276
# to 304 ps.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -max_skew 30 -max_slew 50 -distance_between_buffers 100

# Leaf buffers of the free-running tree that clock registers, with their input nets: the
# buffers reached from the clock port through buffers alone, never behind a clock gate.
set leaves {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {![$load isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            lappend next $output
            foreach sink [$output getITerms] {
                if {[string match SDFH* [[[$sink getInst] getMaster] getName]]} {
                    lappend leaves [list $inst $net]
                    break
                }
            }
        }
    }
    set nets $next
}
set index 0
foreach pin $srams {
    lassign [$pin getAvgXY] ok x y
    set best ""
    foreach leaf $leaves {
        lassign [[lindex $leaf 0] getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance {*}$leaf] }
    }
    lassign $best distance leaf net
    $pin connect $net
    set name [[$pin getInst] getName]
    lassign [$leaf getLocation] lx ly
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [list "$name/clk"] \
        -location [list [expr {($x + $lx) / 2.0 / $dbu}] [expr {($y + $ly) / 2.0 / $dbu}]] \
        -buffer_name sram_clock_$index -net_name sram_clock_$index
    puts [format "cts: %s clocked from the input of %s, %.1f um away" $name [$leaf getName] \
        [expr {$distance / double($dbu)}]]
    incr index
}
detailed_placement

# A clock gate of a few registers drives them without a tree of its own, and where the
# placer took one of them far away, round an SRAM, its wire alone broke the slew limit
# once routed on the lower layers. Registers over 25 um from their clock gate get a
# buffer half way. The leaf buffers of the tree are sized for their own loads and keep
# none: on them such buffers made 571 registers up to 29 ps later than the rest.
set far_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} continue
    lassign [$driver getLocation] dx dy
    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        if {abs($x - $dx) + abs($y - $dy) <= 25 * $dbu} continue
        lappend far "[$inst getName]/CLK"
        incr sum_x $x
        incr sum_y $y
    }
    if {![llength $far]} continue
    set x [expr {($dx + $sum_x / [llength $far]) / 2.0 / $dbu}]
    set y [expr {($dy + $sum_y / [llength $far]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins $far -location [list $x $y] \
        -buffer_name clock_reach_$far_nets -net_name clock_reach_$far_nets
    incr far_nets
}
puts "cts: $far_nets clock nets got a buffer half way to their far registers"
detailed_placement

source flow/mae_slice/scan_order.tcl

# Port budgets count from the registers' mean clock arrival, so the constraints are read
# again now that the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# repair
# scan_en free, as at placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup

# Hold is repaired to 14 ps, the margin for the difference between this level's timing
# and flat timing across both levels. The delay cells, barred until now, pad an end with
# one cell where buffers would take two or three.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 14
detailed_placement
check_placement -verbose -report_file_name $::env(BUILD)/3_cts.check.rpt

estimate_parasitics -placement
set stage 3_cts
source flow/mae_slice/report.tcl

write_db $::env(BUILD)/3_cts.odb
write_def $::env(BUILD)/3_cts.def
