# Timing of the final slice in one mode, from its extracted parasitics
set ::clock_tree_built 1
source flow/common/open.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(SPEF)
}
set stage $::env(STAGE)
source flow/mae_slice/report.tcl
