# Channel slice ECO round on the routed and filled database: the last setup and hold repairs
set ::clock_tree_built 1
source flow/common/open.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6

# The extracted parasitics, read for each corner
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(SPEF)
}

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

# repair
# Cells that stand stay where they are: the repairs size, buffer and pad, and the new
# cells find places in the gaps.
# scan_en free, as at placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_cell_moves -skip_placing_again
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 14 -skip_cell_moves -skip_placing_again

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
check_placement -verbose -report_file_name $::env(BUILD)/6_final.check.rpt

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

global_route -end_incremental -congestion_report_file $::env(BUILD)/6_final.congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
    -output_drc $::env(BUILD)/6_final.drc.rpt -droute_time_limit $::env(ROUTE_SECONDS)

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose -report_file_name $::env(BUILD)/6_final.check.rpt
puts "eco: [check_wiring] wiring faults"
detailed_route -check_only -output_drc $::env(BUILD)/6_final.drc.rpt

write_db $::env(BUILD)/6_final.odb
write_def $::env(BUILD)/6_final.def
write_verilog $::env(BUILD)/6_final.v

set_extraction_rules_file $::env(RCX_RULES)
extract_parasitics
write_spef $::env(BUILD)/6_final.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(BUILD)/6_final.spef
}
set stage 6_final
source flow/mae_slice/report.tcl
