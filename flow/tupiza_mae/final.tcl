# Final stage of the top: fill, checks, the final DEF, netlist and parasitics
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
read_db $::env(START)
read_sdc $::env(TOP_SDC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
set_wire_rc -clock -layer M5

# Fill closes the gaps in every row. The strip holds about 28,600 um2 of cells in
# 245,000 um2 of rows, and the two filler cells alone took 7.5 million instances, whose
# layout the sign-off command's run could not hold in the machine's memory. Decap cells of
# every flavour, up to eleven fillers wide, take most of the room; their metal is M1 alone,
# below every signal wire of the top. A gap takes the flavour of the cells beside it.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* \
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose -report_file_name $::env(BUILD)/8_final.check.rpt
puts "final: [layout_wiring_faults] wiring faults"
detailed_route -check_only -output_drc $::env(BUILD)/8_final.drc.rpt

# Verilog readers refuse a net and an instance of one name, which the clock tree and the
# slice output buffers of runs before commit 2697a1b made; such a net takes a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    $net rename ${name}_net
    incr renamed
}
puts "final: $renamed nets renamed apart from instances"

# The bumps feed the M8/M9 mesh, so each supply's pins are its M9 straps, on which the
# bumps land; the grid stage took off the pins that it gave at the die's edges.
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} { error "final: $net_name has [llength $bterms] ports, not one" }
    set bterm [lindex $bterms 0]
    set pins 0
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} continue
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
            $bpin setPlacementStatus FIRM
            incr pins
        }
    }
    if {$pins == 0} { error "final: no M9 strap of $net_name for its pins" }
    puts "final: $net_name has $pins pins on its M9 straps"
}

save_stage 8_final
write_verilog $::env(BUILD)/8_final.v

set_extraction_rules_file $::env(RCX_RULES)
extract_parasitics
write_spef $::env(BUILD)/8_final.spef
read_spef $::env(BUILD)/8_final.spef
set stage 8_final
source [file dirname [info script]]/report.tcl
