# Power grid of the top: rails and M5/M6 straps for the strips' cells, M7 straps over the
# slices' M6 supply pins, and the M8/M9 mesh under the bumps
source [file dirname [info script]]/setup.tcl
read_db $::env(BUILD)/1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Mesh: each rail every 50 um on M8 and M9, the two rails 25 um apart, and the pattern
# centred on the die with at least 5 um to its edges. M9 straps are 16 um wide, as wide as
# a bump's pad, since M9 is thin and a narrow strap would spread a bump's current poorly.
# M8 straps take the layer's widest, 2 um.
proc mesh_offset {extent width} {
    set straps [expr {int(floor(($extent - 10.0 - $width) / 25.0)) + 1}]
    expr {($extent - ($straps - 1) * 25.0 - $width) / 2.0}
}
set m9_width 16.0
set m8_width 2.0
set m9_offset [mesh_offset $die_width $m9_width]
set m8_offset [mesh_offset $die_height $m8_width]

define_pdn_grid -name top -starts_with POWER

# cell rows of both strips
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# The strips' cells draw little, so M5 straps stand 10.8 um apart for each rail (twice the
# kit's pitch), interleaved at 5.4 um to spread their via landings on M4 over the buses' tracks.
add_pdn_stripe -grid top -layer M5 -width 0.12 -pitch 10.8 -spacing [expr {5.4 - 0.12}] -offset 2.7

# M6 straps pair up 1.2 and 3.6 um above each 10.8 um step, so that one pair lies in the
# 5 um row strip under the slices.
add_pdn_stripe -grid top -layer M6 -width 0.288 -pitch 10.8 -spacing [expr {2.4 - 0.288}] -offset 1.2

# M7 straps of the widest width, 5.4 um apart for each rail: 10% of the metal for each rail,
# which carries a slice's current from the M8 straps over 25 um to its M6 pins.
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 5.4 -spacing [expr {2.7 - 0.544}] -offset 1.35

add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch 50 -spacing [expr {25 - $m8_width}] -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch 50 -spacing [expr {25 - $m9_width}] -offset $m9_offset

# Above M6 the default via arrays break the kit's cut spacing, so the cuts get a pitch:
# 80 nm for V6 and V7 (32 nm cuts), 120 nm for V8 (40 nm cuts).
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.12 0.12}

# Slices: their M6 supply pins meet the M7 straps. The halo stops the strip's straps 1 um
# above each slice and 0.5 um below it. Straps that ran up to the slice edges lay beside
# slice pins on the same M5 tracks, and about 500 router violations stood where those pins'
# wires could neither pass the strap's end nor rise to M6 inside the slice.
define_pdn_grid -name slices -macro -cells mae_slice -grid_over_boundary -halo {0 0.5 0 1.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen

# The bumps feed the mesh (bump_sources.tcl lists the points), so the supplies take no
# pins where straps meet the die's edges.
foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    }
}

save_stage 2_power
