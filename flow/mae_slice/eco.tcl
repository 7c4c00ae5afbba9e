# Channel slice ECO round on the routed and filled database: the last setup and hold repairs
set ::clock_tree_built 1
source flow/common/open.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6

# The extracted parasitics, read for each corner
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(SPEF)
}

# Hold is repaired here to 21 ps, beyond the slice's 14 ps margin. Sign-off's extraction
# gives the long trunks of the gated subtrees more delay than this one does, so it
# reads up to 7 ps less hold on registers behind them (13.7 ps where this one read 20.5).
set hold_margin 21

# Setup is repaired to 12 ps, and neither hold repair nor a delay cell takes an end below
# that. This timer reads the port paths up to 9 ps apart from sign-off's, both ways,
# since it places the port budgets' reference register for both corners at once; with
# no setup margin the hold cells on the grant and scan inputs left them 5.6 ps short at
# sign-off, and with 8 ps of margin the flow's +4.4 ps was -3.2 ps at sign-off, on
# xb_rsp_grant, rst_n and mc_trdat_data.
set setup_margin 12

# The round runs ECO_ROUNDS times. Each round after the first starts from the parasitics
# that the round before extracted: on the first build with the outputs' slew limit, one
# round ended 26.5 ps short of setup at SS, on output and lane paths whose rerouted nets
# its own estimates had given as met.
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    if {$round > 1} {
        set_extraction_rules_file $::env(RCX_RULES)
        extract_parasitics
        write_spef $::env(BUILD)/6_2_eco_round.spef
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $::env(BUILD)/6_2_eco_round.spef
        }
    }
    puts "eco: round $round"

    # Each cell's master, place and status, and each net's pins, as they stand before the
    # edits, so that afterwards only what changed is placed and routed again.
    set block [ord::get_db_block]
    proc net_pins {net} {
        set pins [lmap iterm [$net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        lsort [concat $pins [lmap term [$net getBTerms] { $term getName }]]
    }
    set cells_before [dict create]
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }
    set nets_before [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set nets_before [$net getName] [net_pins $net]
    }

    remove_fillers
    global_route -start_incremental

    # Clock pins of registers and gates are held to 60 ps of slew at TT, about 66 ps at SS.
    # A few gates of drive eight behind the largest leaf buffers reached 62 ps at TT once
    # routed, so a leaf buffer with a clock pin over 64 ps at SS takes the next size.
    set leaf_sizes {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
    set resized 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set worst 0.0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isOutputSignal]} {
                set driver $inst
                continue
            }
            if {![regexp {^(SDFH|ICG|fakeram)} $master]} continue
            set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
            set worst [expr {max($worst, $slew)}]
        }
        if {$driver eq "" || $worst <= 64} continue
        set size [lsearch $leaf_sizes [[$driver getMaster] getName]]
        if {$size < 0 || $size == [llength $leaf_sizes] - 1} continue
        $driver swapMaster [[ord::get_db] findMaster [lindex $leaf_sizes [expr {$size + 1}]]]
        incr resized
    }
    puts "eco: $resized clock leaf buffers take the next size"

    # Setup repair takes no delay cell out, and a delay cell that hold repair put on a path
    # at an earlier stage may no longer be needed there: on 22d3f55 the input buffer of
    # mc_trdat_data[44] had become a 109 ps delay cell, with the end 1.8 ps over setup on
    # the filled layout's parasitics and 60 ps over its hold; this round's moves then took
    # it to 55 ps short. On each path under the setup margin, each delay cell becomes the
    # buffer of its threshold flavour, and each buffer that hold repair added goes, where
    # that gains setup at the end and leaves no more ends under the hold margin than
    # before. This runs on the extracted parasitics, before
    # the repairs, and again after them.
    proc hold_short_ends {margin} {
        llength [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
    }
    proc relieve_delay_cells {setup_margin hold_margin} {
        set relieved 0
        set hold_short [hold_short_ends $hold_margin]
        # The late paths' ends and delay cells are listed first, since a trial leaves the
        # timer's objects of the paths stale. Paths to output ports are left as they are.
        set late {}
        foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1] {
            set end [get_full_name [get_property $path endpoint]]
            if {![llength [get_pins -quiet $end]]} continue
            set delay_cells {}
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
                set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
                if {$inst eq "NULL"} continue
                if {[regexp {^HB\dxp67_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} {
                    lappend delay_cells [list [$inst getName] $flavour]
                } elseif {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
                    lappend delay_cells [list [$inst getName] ""]
                }
            }
            if {[llength $delay_cells]} { lappend late [list $end $delay_cells] }
        }
        foreach item $late {
            lassign $item end delay_cells
            foreach cell $delay_cells {
                lassign $cell name flavour
                set inst [[ord::get_db_block] findInst $name]
                if {$inst eq "NULL" || ($flavour ne "" && ![string match HB* [[$inst getMaster] getName]])} continue
                set setup [get_property [get_pins $end] slack_max]
                layout_trial_begin
                if {$flavour ne ""} {
                    set failed [catch {replace_cell [get_cells $name] BUFx2_ASAP7_75t_$flavour}]
                } else {
                    # Given an empty or unmatched argument, remove_buffers would strip every
                    # buffer, so it gets one name that matches one cell.
                    set failed [expr {$name eq "" || [llength [get_cells -quiet $name]] != 1}]
                    if {!$failed} { set failed [catch {remove_buffers $name}] }
                }
                if {$failed} {
                    layout_trial_end 0
                    continue
                }
                set new_setup [get_property [get_pins $end] slack_max]
                set new_short [hold_short_ends $hold_margin]
                if {$new_setup > $setup && $new_short <= $hold_short} {
                    layout_trial_end 1
                    set hold_short $new_short
                    incr relieved
                    puts [format "eco: %s %s; %s at %.1f ps of setup" $name \
                        [expr {$flavour ne "" ? "takes a buffer for its delay cell" : "goes"}] $end $new_setup]
                } else {
                    layout_trial_end 0
                }
            }
        }
        puts "eco: $relieved delay cells or hold buffers on late paths became buffers or went"
    }
    relieve_delay_cells $setup_margin $hold_margin

    # repair
    # Cells that stand stay where they are: the repairs size, buffer and pad, and the new
    # cells find places in the gaps.
    # scan_en free, as at placement
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    layout_repair_in_place -setup -setup_margin $setup_margin
    unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
    layout_repair_in_place -hold -hold_margin $hold_margin -setup_margin $setup_margin

    # Hold repair leaves an end under the margin where its register also ends a long path,
    # as the crossbar's grant into the response queue does. Such an end gets a delay cell
    # on the pin along its hold path with the most setup slack, so the long path keeps
    # its slack. Each delay cell of each threshold flavour is tried and taken back; of
    # those that keep the setup margin at the end and through the pin, the one that reaches
    # the margin with the most setup slack left is kept, or else the one that comes closest.
    set delay_cells [lsort -unique [lmap cell [get_lib_cells */HB?xp67_ASAP7_75t_*] { get_name $cell }]]
    set mended 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set before $mended
        foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
            set end [get_full_name [get_property $path endpoint]]
            set setup [get_property [get_pins $end] slack_max]
            set hold [get_property [get_pins $end] slack_min]
            if {$hold >= $hold_margin} continue
            set best ""
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port] || [get_property $pin direction] ne "input" || [get_property $pin is_clock]} continue
                if {$best eq "" || [get_property $pin slack_max] > [get_property [get_pins $best] slack_max]} {
                    set best [get_full_name $pin]
                }
            }
            if {$best eq ""} continue
            set through [get_property [get_pins $best] slack_max]

            set chosen ""
            set reach $hold
            set spare ""
            foreach cell $delay_cells {
                layout_trial_begin
                insert_buffer -buffer_cell $cell -load_pins [list $best] -buffer_name hold_try -net_name hold_try
                set new_hold [get_property [get_pins $end] slack_min]
                set new_setup [get_property [get_pins $end] slack_max]
                set new_through [get_property [get_pins $best] slack_max]
                layout_trial_end 0
                if {$new_setup < min($setup, $setup_margin) || $new_through < min($through, $setup_margin) || $new_hold <= $hold} continue
                if {$new_hold >= $hold_margin ? ($reach < $hold_margin || $new_setup > $spare) : ($reach < $hold_margin && $new_hold > $reach)} {
                    set chosen $cell
                    set reach $new_hold
                    set spare $new_setup
                }
            }
            if {$chosen eq ""} continue
            insert_buffer -buffer_cell $chosen -load_pins [list $best] -buffer_name hold_mend_$mended -net_name hold_mend_$mended
            incr mended
            puts [format "eco: %s holds %.1f ps with %s at %s" $end [get_property [get_pins $end] slack_min] $chosen $best]
        }
        if {$mended == $before} break
    }
    puts "eco: $mended ends mended by a delay cell"
    relieve_delay_cells $setup_margin $hold_margin


    # Unchanged cells are locked while the new and resized ones are legalized.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} continue
        lassign [dict get $cells_before $name] master location status
        if {$status ne "PLACED" || [[$inst getMaster] getName] ne $master} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose -report_file_name $::env(BUILD)/6_2_eco.check.rpt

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
        set pins [net_pins $net]
        set moved [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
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
    puts "eco: [dict size $changed] cells new, resized or moved; $touched nets routed again"

    global_route -end_incremental -congestion_report_file $::env(BUILD)/6_2_eco.congestion.rpt
    detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
        -output_drc $::env(BUILD)/6_2_eco.drc.rpt -droute_time_limit $::env(ROUTE_SECONDS)

    # Rings of wire on a few clock leaves, which the wiring check counts as faults, are opened.
    layout_open_rings

    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement -verbose -report_file_name $::env(BUILD)/6_2_eco.check.rpt
    puts "eco: [layout_wiring_faults] wiring faults"
    detailed_route -check_only -output_drc $::env(BUILD)/6_2_eco.drc.rpt
}

write_db $::env(BUILD)/6_2_eco.odb
write_def $::env(BUILD)/6_2_eco.def
write_verilog $::env(BUILD)/6_2_eco.v

set_extraction_rules_file $::env(RCX_RULES)
extract_parasitics
write_spef $::env(BUILD)/6_2_eco.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(BUILD)/6_2_eco.spef
}
set stage 6_2_eco
source flow/mae_slice/report.tcl
