# Channel slice after routing: fill, checks and parasitics, which the ECO stage starts from
set ::clock_tree_built 1
source flow/common/open.tcl
set_wire_rc -clock -layer M5

# Fillers of every threshold flavour close the gaps in the rows; decap cells would come
# too near the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose -report_file_name $::env(BUILD)/6_1_fill.check.rpt
puts "fill: [layout_wiring_faults] wiring faults"

write_db $::env(BUILD)/6_1_fill.odb
write_def $::env(BUILD)/6_1_fill.def

# The kit has one set of extraction rules, so both corners read the same parasitics; each
# reads them for itself, since a file read once for all left the fast corner's hold
# a few picoseconds off sign-off's.
set_extraction_rules_file $::env(RCX_RULES)
extract_parasitics
write_spef $::env(BUILD)/6_1_fill.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(BUILD)/6_1_fill.spef
}
set stage 6_1_fill
source flow/mae_slice/report.tcl
