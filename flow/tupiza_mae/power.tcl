# Power grid of the top: rails and M5/M6 straps for the strips' cells, M7 straps over the
# slices' M6 supply pins, and the M8/M9 mesh under the bumps (upper_mesh.tcl)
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

define_pdn_grid -name top -starts_with POWER

# cell rows of both strips
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# M5 straps of the strips stand 2.7 um apart for each rail, the two rails interleaved at
# 1.35 um. The crossings' repeaters gather at the fences' edges (place.tcl) in bands of up
# to 9 W/mm2, 60 mW in 6.5 um across the die above the columns; there the drop lies in the
# rails, their via stacks and M5 between the M6 straps, and a static estimate on the
# routed top of record top_route_third fell from 25 to 13 mV in those bands with four times
# the straps of before. The strip uses a fifth of M5's tracks, and the via stacks land on
# the rails' M4 tracks, which the straps' ends already break.
add_pdn_stripe -grid top -layer M5 -width 0.12 -pitch 2.7 -spacing [expr {1.35 - 0.12}] -offset 2.7

# M6 straps pair up 1.2 and 3.6 um above each 10.8 um step, so that one pair lies in the
# 5 um row strip under the slices.
add_pdn_stripe -grid top -layer M6 -width 0.288 -pitch 10.8 -spacing [expr {2.4 - 0.288}] -offset 1.2

# M7 straps 0.288 um wide, 5.4 um apart for each rail, which carry each slice's current
# from the M8 rows to its M6 pins. At this width the kit's wide power via joins M6 to M7
# with cuts as wide as the strap, which its rule V6.M7.AUX.2 asks for; the arrays of small
# cuts under the 0.544 um straps before broke it at every cut. The cuts stand 80 nm apart
# (the rule's own pitch leaves 34 nm, under the deck's 45).
add_pdn_stripe -grid top -layer M7 -width 0.288 -pitch 5.4 -spacing [expr {2.7 - 0.288}] -offset 1.35

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}

# Slices: their M6 supply pins meet the M7 straps. The halo stops the strip's straps 1 um
# above each slice and 0.5 um below it. Straps that ran up to the slice edges lay beside
# slice pins on the same M5 tracks, and about 500 router violations stood where those pins'
# wires could neither pass the strap's end nor rise to M6 inside the slice.
define_pdn_grid -name slices -macro -cells mae_slice -grid_over_boundary -halo {0 0.5 0 1.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen

# Where an M7 strap only grazes the end of a slice's M6 pin, the grid generator joins
# them by small cuts narrower than the strap, which rule V6.M7.AUX.2 marks; the other
# straps over the pin join it, so these cuts go.
set grazing 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getBlockVia]
            if {$via eq "NULL" || [$via getBottomLayer] eq "NULL"} continue
            if {[[$via getBottomLayer] getName] ne "M6"} continue
            set rule [$via getViaGenerateRule]
            if {$rule ne "NULL" && [$rule getName] eq "M7_M6widePWR1p152"} continue
            odb::dbSBox_destroy $sbox
            incr grazing
        }
    }
}
puts "power: $grazing narrow M6-M7 cuts taken off"

# M8 and M9 above the strip and the slices, drawn here (upper_mesh.tcl)
source [file dirname [info script]]/upper_mesh.tcl

# The bumps feed the mesh (bump_sources.tcl lists the points), so the supplies take no
# pins where straps meet the die's edges.
foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    }
}

save_stage 2_power
