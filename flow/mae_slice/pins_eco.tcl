# Channel slice pin stage on the repaired database: own tie cells and buffers at the outputs
set ::clock_tree_built 1
source flow/common/open.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6

# Setup repair here may spend 20% of area on each percent of the period. At its
# default the ECO rounds on the RTL of commit ad53670 stopped at -26.2 ps at SS, with
# steps that would have gained more marked as costing too much, while 16,081 um2 of the
# core (57.8% of the cells' area) stood free.
layout_spend_area 20

foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(SPEF)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The top holds every pin to the kit's 320 ps of slew, and its timing view gives it each
# output's slew with the slice's own wire behind the pin.
set slew_limit 320

# Only outputs over 240 ps at SS with the constraints' 4 fF get a pin buffer. At the top's
# sign-off (record top_signoff_fourth) a failing slice pin read up to 54 ps more than the
# slice's view gives with 4 fF, at xb_rsp_data[134] (341.9 against 287.8 ps), as if the
# top hung 8.3 fF on it. By the view's tables, every output under 240 ps stays under 305 ps
# with 8.3 fF; from 260 ps it reaches 312 ps. Buffering all 778 far-driven outputs had
# cost 12.8 ps of setup at SS, at xb_rsp_data[153], which was never over.
set buffer_slew 240
proc output_slews {label} {
    global slew_limit buffer_slew
    set worst 0.0
    set where ""
    set over 0
    set over_buffer 0
    set slack 1e30
    set late ""
    foreach port [get_ports -filter "direction == output" *] {
        set port_slack [get_property $port slack_max]
        if {$port_slack ne "INF" && $port_slack < $slack} {
            set slack $port_slack
            set late [get_full_name $port]
        }
        set slew [get_property $port slew_max]
        if {$slew > $slew_limit} { incr over }
        if {$slew > $buffer_slew} { incr over_buffer }
        if {$slew > $worst} {
            set worst $slew
            set where [get_full_name $port]
        }
    }
    puts [format "pins: %s: worst output slew %.1f ps at %s, %d outputs over %d ps, %d over %d ps; worst output setup slack %.1f ps at %s" \
        $label $worst $where $over $slew_limit $over_buffer $buffer_slew $slack $late]
}
output_slews before
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "pins: before: setup WNS %.1f ps, hold WNS %.1f ps" $setup_before $hold_before]

# Each cell's master and place, and each net's pins, as they stand before the edits of a
# round, so that afterwards only what changed is placed and routed again.
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    lsort [concat $pins [lmap term [$net getBTerms] { $term getName }]]
}
proc open_round {} {
    global cells_before nets_before
    set cells_before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set nets_before [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set nets_before [$net getName] [net_pins $net]
    }
    remove_fillers
    global_route -start_incremental
}
open_round

# Row spots
# The rows as boxes in microns, for the spot nearest a pin.
set row_height 0.0
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    set row_height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
}

# The lower left corner for a cell of the given width in the row nearest to the pin at
# (x, y). Where the cell drives the pin from a driver at (from_x, from_y), the spot must lie
# on the way, within a detour of the given length: over the data SRAMs the nearest row can
# lie in the channel beside the SRAM while the driver stands straight north, and a buffer
# there would lead the wire down the channel and back along the die's edge, which the router
# could not fit.
proc row_spot {x y width {from_x ""} {from_y ""} {detour 0}} {
    global rows row_height
    set best ""
    set best_distance 1e30
    foreach row $rows {
        lassign $row x0 y0 x1 y1
        set left [expr {min(max($x - $width / 2.0, $x0), $x1 - $width)}]
        set spot_x [expr {$left + $width / 2.0}]
        set spot_y [expr {$y0 + $row_height / 2.0}]
        set distance [expr {abs($spot_x - $x) + abs($spot_y - $y)}]
        if {$from_x ne ""} {
            set way [expr {abs($from_x - $spot_x) + abs($from_y - $spot_y) + $distance}]
            if {$way > abs($from_x - $x) + abs($from_y - $y) + $detour} continue
        }
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $left $y0]
        }
    }
    return $best
}

proc pin_centre {term} {
    global dbu
    set box [$term getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc master_width {name} {
    global dbu
    expr {[[[ord::get_db] findMaster $name] getWidth] / double($dbu)}
}

# Clock gates
# The wide clock gates (ICGx2p67DC to ICGx8DC) need 89 ps of setup at their enable at SS,
# against 39 ps for ICGx1 to ICGx5, and mc_wreq_ready reaches the gates of the mc_wreq stage
# through six cells after its 350 ps budget. Each gate whose enable misses the setup margin
# tries the narrower gates of the slow and standard thresholds, and keeps the one that gains
# most at its enable where the worst setup and hold of the slice do not fall.
set gate_cells {ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
proc resize_slow_gates {label} {
    global gate_cells setup_margin
    set gates {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200 -endpoint_path_count 1] {
        set pin [$path_end pin]
        set name [get_full_name $pin]
        if {![regexp {^(.*)/ENA$} $name -> inst_name]} continue
        if {[lsearch -exact $gates $inst_name] < 0} { lappend gates $inst_name }
    }
    set resized 0
    foreach inst_name $gates {
        set cell [get_cells $inst_name]
        set original [get_property [get_property $cell liberty_cell] name]
        if {![string match ICG* $original]} continue
        set enable [get_pins $inst_name/ENA]
        set best $original
        set best_slack [get_property $enable slack_max]
        set setup_floor [expr {min([sta::worst_slack -max], $best_slack)}]
        set hold_floor [sta::worst_slack -min]
        foreach candidate $gate_cells {
            if {$candidate eq $original} continue
            replace_cell $cell $candidate
            set slack [get_property $enable slack_max]
            if {$slack > $best_slack + 1.0 && [sta::worst_slack -max] >= $setup_floor && [sta::worst_slack -min] >= $hold_floor} {
                set best $candidate
                set best_slack $slack
            }
        }
        replace_cell $cell $best
        if {$best ne $original} {
            incr resized
            puts [format "pins: %s: %s from %s to %s, %.1f ps at its enable" $label $inst_name $original $best $best_slack]
        }
    }
    puts "pins: $label: [llength $gates] clock gates under the setup margin, $resized resized"
}

# Constant outputs
# Synthesis left the constant outputs on one tie net for each value, drawn through the slice
# from one tie cell, so the nets that the top gives these outputs are shorted in the slice's
# layout. Each constant output gets a tie cell of its own, of the same master, beside its
# pin. Where a tie net bears the name of one of its outputs, that output keeps the net and
# the tie cell, which moves to its pin.
set tie_nets [dict create]
foreach term [$block getBTerms] {
    if {[$term getIoType] ne "OUTPUT"} continue
    set net [$term getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            dict lappend tie_nets [$net getName] [$term getName]
        }
    }
}
set constant 0
set tie_cells 0
dict for {name ports} $tie_nets {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set tie $iterm }
    }
    set master [[$tie getInst] getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set keeper [expr {$name in $ports ? $name : [lindex $ports 0]}]
    foreach port $ports {
        incr constant
        lassign [pin_centre [$block findBTerm $port]] x y
        set spot [row_spot $x $y $width]
        if {$port eq $keeper} {
            place_inst -name [[$tie getInst] getName] -location $spot
            continue
        }
        disconnect_pin $name [get_ports $port]
        set own $port
        if {[$block findNet $own] ne "NULL"} { set own tie_net_$tie_cells }
        make_net $own
        connect_pin $own [get_ports $port]
        set cell tie_$tie_cells
        make_instance $cell [$master getName]
        connect_pin $own $cell/[[$tie getMTerm] getName]
        place_inst -name $cell -location $spot
        incr tie_cells
    }
}
puts "pins: $constant constant outputs on [dict size $tie_nets] tie nets; $tie_cells tie cells added, the others moved to their pins"

# Output buffers
# Placement left each output's buffer beside its launching register, up to 250 um from the
# pin, so the timing view gave the top that wire inside the slice and a slew of up to
# 600 ps at the pin. An output over the buffer threshold whose driver stands more than
# 20 um farther from the pin than the nearest row spot on its way gets a buffer at that spot.
set reach 20
set detour 10
set buffer_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set width [master_width [lindex $buffer_sizes 0]]
set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2.0 / $dbu}]

# Each buffer is sized for what it drives: its own wire to the pin and the constraints'
# load for the top. It is the smallest that keeps the pin under 80 ps at SS, a quarter of
# the top's limit, which leaves the rest to the top's own wire beyond the pin.
set pin_slew 80

# The wire from the old driver to the new buffer is as long as the old one to the pin, and
# its delay grows with the square of its length. It gets repeaters evenly spaced, one for
# each span begun beyond the first, so that the output paths keep their slack.
set span 100

# New and moved cells take legal sites; every other cell is locked where it stands.
proc legalize {cells_before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        lassign [dict get $cells_before $name] master location
        if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# This runs before the first repair and again after each routed round, since the router
# can move the wires of outputs without a buffer: in the first trial of this threshold,
# mc_twreq_data[36] went from 68 to 146 um of wire and from 161 to 418 ps.
proc buffer_slow_outputs {label} {
    global block dbu row_height buffer_slew reach detour buffer_sizes width middle pin_slew span cells_before
    set slow_outputs {}
    foreach port [get_ports -filter "direction == output" *] {
        if {[get_property $port slew_max] > $buffer_slew} {
            lappend slow_outputs [get_full_name $port]
        }
    }
    set buffers {}
    foreach term [$block getBTerms] {
        if {[$term getIoType] ne "OUTPUT" || [$term getName] ni $slow_outputs} continue
        set driver ""
        foreach iterm [[$term getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
        lassign [pin_centre $term] x y
        lassign [$driver getAvgXY] ok driver_x driver_y
        set driver_x [expr {$driver_x / double($dbu)}]
        set driver_y [expr {$driver_y / double($dbu)}]
        set spot [row_spot $x $y $width $driver_x $driver_y $detour]
        if {$spot eq ""} continue
        lassign $spot left bottom
        set far [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        set near [expr {abs($left + $width / 2.0 - $x) + abs($bottom + $row_height / 2.0 - $y)}]
        if {$far - $near <= $reach} continue
        # A buffer beside an SRAM over which its pin lies stands twice as far in from the edge
        # as it stands aside from the pin, so that the wires of neighbouring pins cross the SRAM
        # at heights of their own. Placed level with their pins they crowded the die's edge at
        # the SRAM's corner, where the router left 136 violations; as far in as aside, 63.
        set aside [expr {abs($left + $width / 2.0 - $x)}]
        set inward [expr {$y < $middle ? 1 : -1}]
        set port [$term getName]
        set buffer [insert_buffer -buffer_cell [lindex $buffer_sizes 0] -load_pins [get_ports $port] \
            -location [list [expr {$left + $width / 2.0}] [expr {$bottom + $row_height / 2.0 + $inward * 2 * $aside}]] \
            -buffer_name pin_buffer -net_name pin_net]
        lappend buffers [list $port [get_full_name $buffer]]
    }
    legalize $cells_before

    set resized 0
    foreach item $buffers {
        lassign $item port buffer
        foreach size [lrange $buffer_sizes 1 end] {
            if {[get_property [get_ports $port] slew_max] <= $pin_slew} break
            replace_cell [get_cells $buffer] $size
            incr resized
        }
    }

    # long wires
    set repeaters 0
    foreach item $buffers {
        lassign $item port buffer
        set load [[$block findInst $buffer] findITerm A]
        set driver ""
        foreach iterm [[$load getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        lassign [$driver getAvgXY] ok driver_x driver_y
        lassign [$load getAvgXY] ok load_x load_y
        set length [expr {(abs($driver_x - $load_x) + abs($driver_y - $load_y)) / double($dbu)}]
        set count [expr {int(ceil($length / $span)) - 1}]
        for {set step $count} {$step >= 1} {incr step -1} {
            set x [expr {($driver_x + ($load_x - $driver_x) * $step / ($count + 1.0)) / $dbu}]
            set y [expr {($driver_y + ($load_y - $driver_y) * $step / ($count + 1.0)) / $dbu}]
            set pin [format %s/%s [[$load getInst] getName] [[$load getMTerm] getName]]
            set repeater [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $pin] -location [list $x $y] \
                -buffer_name pin_repeater -net_name pin_net]
            set load [[$block findInst [get_full_name $repeater]] findITerm A]
            incr repeaters
        }
    }
    legalize $cells_before
    puts "pins: $label: [llength $slow_outputs] outputs over $buffer_slew ps, [llength $buffers] get a buffer beside their pin\
        ($resized steps up in size), $repeaters repeaters on the long wires behind them"
}
buffer_slow_outputs "first buffers"
output_slews "buffers placed"

# Input landing wires
# The registers that land cph_rsp_pad stand up to 260 um from their pins on the north edge,
# so each path's last wire, after the repairs' buffers near the pin, ran over 100 um and
# reached the register with 270 ps of slew, which cost 90 ps of wire and 75 ps of setup
# time (-21.5 ps at sign-off on build m). Every input path under the setup margin gets
# repeaters evenly spaced on its longest wire, one for each 50 um begun beyond the first,
# where that wire reaches its load with over 100 ps of slew at SS. Without the slew bar a
# repeater also went on a 60 um wire from an AND2x4 into a clock gate's enable, which had
# 16 ps of slew there, and cost that path 13 ps (build p).
set input_span 50
set input_slew 100
proc repeat_slow_inputs {label} {
    global block dbu input_span input_slew setup_margin
    set inputs [lsearch -all -inline -not [lmap port [all_inputs] { get_full_name $port }] clk]
    set wires [dict create]
    foreach path_end [find_timing_paths -from [get_ports $inputs] -path_delay max -slack_max $setup_margin \
            -group_path_count 200 -endpoint_path_count 1] {
        set longest 0.0
        set longest_pin ""
        foreach pin [[$path_end path] pins] {
            set name [get_full_name $pin]
            if {[get_property $pin direction] ne "input" || ![regexp {^(.*)/([^/]+)$} $name -> inst_name term_name]} continue
            set load [[$block findInst $inst_name] findITerm $term_name]
            set driver [[$load getNet] getFirstOutput]
            if {$driver eq "NULL"} continue
            lassign [$driver getAvgXY] ok driver_x driver_y
            lassign [$load getAvgXY] ok load_x load_y
            set length [expr {(abs($driver_x - $load_x) + abs($driver_y - $load_y)) / double($dbu)}]
            if {$length > $longest} {
                set longest $length
                set longest_pin $name
            }
        }
        if {$longest > $input_span && [get_property [get_pins $longest_pin] slew_max] > $input_slew} {
            dict set wires $longest_pin $longest
        }
    }
    set repeaters 0
    dict for {pin length} $wires {
        regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
        set load [[$block findInst $inst_name] findITerm $term_name]
        set driver [[$load getNet] getFirstOutput]
        lassign [$driver getAvgXY] ok driver_x driver_y
        lassign [$load getAvgXY] ok load_x load_y
        set count [expr {int(ceil($length / $input_span)) - 1}]
        for {set step $count} {$step >= 1} {incr step -1} {
            set x [expr {($driver_x + ($load_x - $driver_x) * $step / ($count + 1.0)) / $dbu}]
            set y [expr {($driver_y + ($load_y - $driver_y) * $step / ($count + 1.0)) / $dbu}]
            set target [format %s/%s [[$load getInst] getName] [[$load getMTerm] getName]]
            set repeater [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $target] -location [list $x $y] \
                -buffer_name input_repeater -net_name input_net]
            set load [[$block findInst [get_full_name $repeater]] findITerm A]
            incr repeaters
        }
    }
    puts "pins: $label: [dict size $wires] input paths under the setup margin with a wire over $input_span um and $input_slew ps, $repeaters repeaters on them"
}

# repair
# The long wires now end at a buffer input, where the cells' slew limit holds, and each
# output path has one cell more. Hold is repaired back to what the final database had, or
# to the margin of its ECO rounds where it had more. Each round after the first repairs on
# the parasitics that the round before extracted: with buffers at all 778 far-driven
# outputs, the first round's estimates gave -9.3 ps on the output paths, and its routed
# wires, which go round the crowded band along the south edge, -94.1 ps.
#
# Setup is repaired to the ECO rounds' 12 ps. This session reads the final database at
# 1.5 ps (cph_rsp_pad[38]), not the 3.8 ps that its own stage reported, because the port
# budgets' reference register is chosen when the constraints are read. A margin of the
# worst slack let repair spend the buffered output paths down to that figure:
# mc_wreq_data[127] went from 9.2 to 1.8 ps.
set setup_margin 12.0
set hold_margin [expr {min(21.0, $hold_before)}]
set_extraction_rules_file $::env(RCX_RULES)
proc route_violations {} {
    set report [open $::env(BUILD)/6_3_pins.drc.rpt]
    set count [regexp -all {violation type} [read $report]]
    close $report
    return $count
}
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
    if {$round > 1} {
        open_round
        buffer_slow_outputs "round $round"
    }
    repeat_slow_inputs "round $round"
    legalize $cells_before
    resize_slow_gates "round $round"
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    layout_repair_in_place -setup -setup_margin $setup_margin
    if {[sta::worst_slack -min] < $hold_margin} {
        unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
        layout_repair_in_place -hold -hold_margin $hold_margin -setup_margin $setup_margin
    }
    legalize $cells_before
    check_placement -verbose -report_file_name $::env(BUILD)/6_3_pins.check.rpt
    output_slews "round $round repaired"

    # Nets whose pins changed, or whose cells are new, resized or moved, lose their wires.
    set changed [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name]} {
            lassign [dict get $cells_before $name] master location
            if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} continue
        }
        dict set changed $name 1
    }
    set touched 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set moved [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
        if {!$moved} {
            foreach iterm [$net getITerms] {
                if {[dict exists $changed [[$iterm getInst] getName]]} {
                    set moved 1
                    break
                }
            }
        }
        if {!$moved} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
    puts "pins: round $round: [dict size $changed] cells new, resized or moved; $touched nets routed again"

    global_route -end_incremental -congestion_report_file $::env(BUILD)/6_3_pins.congestion.rpt
    detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
        -output_drc $::env(BUILD)/6_3_pins.drc.rpt -droute_time_limit $::env(ROUTE_SECONDS)

    # The router can give up with violations left and say that a further call may close
    # them from its wires. With buffers only on the slow outputs, the first round left 30 at
    # the corners of the easternmost data SRAM, where the pin wires of mc_wreq_* crowd.
    for {set call 1} {$call <= 2 && [route_violations] > 0} {incr call} {
        puts "pins: round $round: [route_violations] router violations left, routing again"
        detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
            -output_drc $::env(BUILD)/6_3_pins.drc.rpt -droute_time_limit $::env(ROUTE_SECONDS)
    }
    layout_open_rings

    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement -verbose -report_file_name $::env(BUILD)/6_3_pins.check.rpt
    puts "pins: round $round: [layout_wiring_faults] wiring faults"
    detailed_route -check_only -output_drc $::env(BUILD)/6_3_pins.drc.rpt

    # Extraction drops the router's patches, so the database is written before it.
    if {$round == $rounds} {
        write_db $::env(BUILD)/6_3_pins.odb
        write_def $::env(BUILD)/6_3_pins.def
        write_verilog $::env(BUILD)/6_3_pins.v
    }
    extract_parasitics
    write_spef $::env(BUILD)/6_3_pins.spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(BUILD)/6_3_pins.spef
    }
    output_slews "round $round routed"
}

set stage 6_3_pins
source flow/mae_slice/report.tcl
