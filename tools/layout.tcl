# Layout hooks: the place-and-route tool's own commands and options. The flow's scripts
# keep to OpenROAD's commands and reach these only through the procedures below, which
# every stage finds through LAYOUT_HOOKS (set by flow.mk). Another tool takes its own copy
# of this file.

# effort of the placement and repair steps: normal or high
proc layout_effort {level} {
    set_effort $level
}

# Repairs may spend this many percent of area on each percent of the period, and choose
# among all buffers.
proc layout_spend_area {percent} {
    set_opt_config -area_per_period $percent -disable_buffer_pruning 1
}

# Setup repair that leaves the clock missed goes on to close the ends within reach.
proc layout_close_reachable {} {
    set_opt_config -close_reachable 1
}

# Setup or hold repair on a routed database that moves no cell that stands.
proc layout_repair_in_place {args} {
    repair_timing {*}$args -skip_cell_moves -skip_placing_again
}

# A trial of edits, kept or taken back with its wiring.
proc layout_trial_begin {} {
    begin_trial
}
proc layout_trial_end {keep} {
    if {$keep} {
        end_trial -keep
    } else {
        end_trial -undo
    }
}

# Rounds of repair on extracted wires after detailed routing, each routed again.
proc layout_repair_routed {rounds hold_margin extract_args route_args} {
    repair_routed_timing -rounds $rounds -hold_margin $hold_margin -extract_args $extract_args \
        -route_args $route_args
}

# Nets that the routers keep to a range of layers.
proc layout_net_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# The count of wiring faults (opens, dangling wires, rings) in the routed design.
proc layout_wiring_faults {} {
    check_wiring
}

# Rings of wire that the router left are opened.
proc layout_open_rings {} {
    finish_route
}

# The last rounds of repair on extracted wires of a routed database, each routed again, aiming
# for a setup margin; any gain is routed, and at the end of a narrow miss late nets that go
# round are shortened and the clocks of late registers are moved.
proc layout_close_routed {rounds setup_margin hold_margin extract_args route_args} {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -all_gains -extract_args $extract_args -route_args $route_args
}
