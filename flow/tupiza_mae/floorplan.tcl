# Floorplan of the top: slices in a row on the south edge, the crossbar strip above them
source [file dirname [info script]]/setup.tcl
read_verilog $::env(TOP_NETLIST)
link_design tupiza_mae
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {int(round($value * $::dbu))} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# kit grid
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# Slice origins sit on a common multiple of the M3 and M5 pitches (36 and 48 nm) and of the
# site, so that every slice pin lies on a track of the top and the rows stay on sites.
set slice_grid 0.432

# slices, found by their master
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mae_slice"} { lappend slices [list [$inst getName] $inst] }
}
set slices [lmap pair [lsort -dictionary -index 0 $slices] { lindex $pair 1 }]
if {[llength $slices] != 6} { error "floorplan: expected six mae_slice instances, found [llength $slices]" }
set master [[lindex $slices 0] getMaster]
set slice_width [um [$master getWidth]]
set slice_height [um [$master getHeight]]

# row strip under the slices, side margins and channels
# The grid's straps stop short of the slices' north and south edges (power.tcl), so that
# wires can leave the slice pins beside them; the rows keep clear of those margins.
set edge_clear_north 1.0
set edge_clear_south 0.5
set south_rows [expr {int(floor((5.0 - $edge_clear_south) / $row_height))}]
set slice_y 5.0
set slice_x0 [snap_up 5.0 $slice_grid]
set slice_pitch [snap_up [expr {$slice_width + 10.0}] $slice_grid]
set channel [expr {$slice_pitch - $slice_width}]
if {$channel > 12.0} { error "floorplan: channel of $channel um is over 12 um" }

# North strip height, from the crossbar's wires across a vertical cut.
# Six request buses of 331 bits and six response buses of 268 bits, with their request and
# grant lines, make about 3,700 wires east-west. They run on M4 (48 nm, 20.8 tracks per um)
# and M6 (64 nm, 15.6 tracks per um).
# M5 straps take their supply from the M2 rails through stacked vias, whose M4 landings close
# two M4 tracks at every rail of their own net: 2 of 11.25 tracks per 0.54 um. Interleaved
# straps spread these losses, so a long wire keeps 82% of M4 at every strap.
# The strip's M6 straps, two of 0.288 um in every 10.8 um with their spacing, take 6.5% of M6.
# Wires keep 20.8 * 0.82 + 15.6 * 0.935 = 31.7 tracks per um of strip height.
# The keep-out closes M4 over its 30 um, which costs 30 * 17.1 = 513 tracks at its cut.
# The buses get half of the remaining tracks, the rest serving the cells of the strip and
# the vias down to their pins: (3,700 / 0.5 + 513) / 31.7 = 250 um. With 80% (162 um)
# global routing fitted, but the detailed router left over a million violations in the
# bands of the ports and the columns.
set bus_wires 3700
set bus_share 0.5
set tracks_m4 [expr {1.0 / 0.048 * (1.0 - 2.0 / 11.25)}]
set tracks_m6 [expr {1.0 / 0.064 * (1.0 - 2.0 * (0.288 + 0.064) / 10.8)}]
set keepout_size 30.0
set strip_height [expr {($bus_wires / $bus_share + $keepout_size * $tracks_m4) / ($tracks_m4 + $tracks_m6)}]
set strip_rows [expr {int(ceil($strip_height / $row_height))}]
puts [format "floorplan: north strip %.1f um from %.1f tracks per um, %d rows" $strip_height [expr {$tracks_m4 + $tracks_m6}] $strip_rows]

# die
set strip_y [snap_up [expr {$slice_y + $slice_height + 0.1}] $row_height]
set strip_first_row [expr {int(round($strip_y / $row_height))}]
set die_height [expr {($strip_first_row + $strip_rows + 1) * $row_height}]
set die_width [snap_up [expr {$slice_x0 + 5 * $slice_pitch + $slice_width + 5.0}] $slice_grid]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
    -site asap7sc7p5t
source $::env(TRACKS_TCL)
puts [format "floorplan: die %.3f x %.3f um, slices %.3f x %.3f um, channels %.3f um" \
    $die_width $die_height $slice_width $slice_height $channel]

# slices in channel order, pins facing north and south as drawn
set index 0
foreach inst $slices {
    set x [expr {$slice_x0 + $index * $slice_pitch}]
    $inst setOrient R0
    $inst setLocation [dbu $x] [dbu $slice_y]
    $inst setPlacementStatus FIRM
    incr index
}

# keep-out, centred over slice 3 and in the middle of the strip
set box [[lindex $slices 3] getBBox]
set keepout_x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
set keepout_y [expr {($slice_y + $slice_height + $die_height) / 2.0}]
set keepout [list [expr {$keepout_x - $keepout_size / 2}] [expr {$keepout_y - $keepout_size / 2}] \
    [expr {$keepout_x + $keepout_size / 2}] [expr {$keepout_y + $keepout_size / 2}]]
lassign $keepout keep_x1 keep_y1 keep_x2 keep_y2

# Rows lie only in the south row strip and the north strip, never in the channels or the
# side margins: rows under 14 um beside a block get no tap. Rows that meet the keep-out,
# and the row on each side of it, stop short of its edges, on whole sites: the outer rail
# of the rows beside it lies on its edge, where the M5 straps that stop at the keep-out
# can't join it, and the cells on that rail read the top's worst drop (26 mV). The rows
# also keep one row from the die's south and north edges, so that no rail reaches beyond
# the die.
foreach row [$block getRows] { odb::dbRow_destroy $row }
proc make_rows {first last x1 x2} {
    set x1 [expr {int(ceil($x1 / $::site_width - 1e-9))}]
    set x2 [expr {int(floor($x2 / $::site_width + 1e-9))}]
    for {set row $first} {$row < $last} {incr row} {
        set orient [expr {$row % 2 ? "MX" : "R0"}]
        odb::dbRow_create $::block row_$row\_$x1 $::site [dbu [expr {$x1 * $::site_width}]] \
            [dbu [expr {$row * $::row_height}]] $orient HORIZONTAL [expr {$x2 - $x1}] [$::site getWidth]
    }
}
set top_row [expr {$strip_first_row + $strip_rows}]
set keep_row1 [expr {int(floor($keep_y1 / $row_height)) - 1}]
set keep_row2 [expr {int(ceil($keep_y2 / $row_height)) + 1}]
make_rows 1 $south_rows 0 $die_width
set first_row [expr {int(ceil(($slice_y + $slice_height + $edge_clear_north) / $row_height))}]
make_rows $first_row $keep_row1 0 $die_width
make_rows $keep_row1 $keep_row2 0 $keep_x1
make_rows $keep_row1 $keep_row2 $keep_x2 $die_width
make_rows $keep_row2 $top_row 0 $die_width

# Keep-out: no cells, and no routing or power on M1 to M5 or their vias. M6 and the layers
# above it may cross, since the rule names the layers below M6.
create_blockage -region $keepout
set tech [ord::get_db_tech]
foreach name {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $name] [dbu $keep_x1] [dbu $keep_y1] [dbu $keep_x2] [dbu $keep_y2]
}
puts [format "floorplan: keep-out %.3f %.3f %.3f %.3f" {*}$keepout]

# taps and end caps, within the kit's 25 um
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x 0 -halo_width_y 0

save_stage 1_floorplan
