# Channel slice floorplan
source flow/common/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

# snap up to a grid in microns
proc snap {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}

# outline
# The cells of the scan netlist fill 53% of the core less the SRAMs. Flip-flops count at the
# area of their scan twins, which replace them before placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
        set master [$db findMaster SDFHx${drive}_$suffix]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}
set utilization 0.53
set core_area [expr {$macro_area + $cell_area / $utilization}]

# Heights are kept to 2.16 um, eight rows and 45 M4 tracks, so that the SRAMs' M4 pins
# and the rows line up with the tracks wherever a macro stands. Widths are kept to
# 0.432 um, eight sites and nine M5 tracks. The width is given (the top's crossbar spans
# six slices in one cycle), and the height follows from the area until the outline is
# frozen, after which it is given too.
set step 2.16
set margin $step
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
    set core_width [expr {round($::env(CORE_WIDTH) / 0.432) * 0.432}]
} else {
    set core_width [snap [expr {sqrt($core_area)}] 0.432]
}
if {[info exists ::env(CORE_HEIGHT)] && $::env(CORE_HEIGHT) ne ""} {
    set core_height [expr {round($::env(CORE_HEIGHT) / $step) * $step}]
} else {
    set core_height [snap [expr {$core_area / $core_width}] $step]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TRACKS_TCL)
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts [format "outline: scan cell area %.1f um2, SRAM area %.1f um2, utilization %.1f%%" \
    $cell_area $macro_area [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]]

source flow/mae_slice/macros.tcl

# taps
# Every row piece gets a tap at both ends, and at most 20 um between taps, so no cell lies
# more than 10 um from one; the halo keeps rows clear of the SRAM edges and their pins.
tapcell -distance 20 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x 1.08 -halo_width_y 1.08

source flow/mae_slice/pdn.tcl
source flow/mae_slice/pins.tcl

write_db $::env(BUILD)/1_floorplan.odb
write_def $::env(BUILD)/1_floorplan.def
