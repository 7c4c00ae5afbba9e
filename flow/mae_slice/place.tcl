# Channel slice placement, with scan
source flow/common/open.tcl

# The slice routes on M2 to M6; M1 holds the cells' pins and rails, and M7 is the top's.
# Clock trunks keep to M4 to M6.
set_routing_layers -signal M2-M6 -clock M4-M6

source flow/common/scan_swap.tcl

# The buffers of synthesis go, since they were chosen before the cells had places.
remove_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A first placement without timing only gives the flip-flops their places for the chains.
set density 0.62
global_placement -skip_io -density $density
source flow/common/scan_stitch.tcl

# Every port gets a buffer of its own beside its pin.
buffer_ports

# The placer would fill the data SRAMs' channels, and the wires of their 540 pins a pair
# would then crowd the channel mouths. The channels and the band up to the tag SRAMs are
# kept half empty while the cells spread out. The limits go before legalization, whose
# check takes cells under a density limit for cells outside the rows.
set data {}
set tag_top 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128"} { lappend data [$inst getBBox] }
    if {$master eq "fakeram7_64x28" && [string match *u_counter_cache* [$inst getName]]} {
        set tag_top [expr {max($tag_top, [[$inst getBBox] yMax])}]
    }
}
set data [lsort -integer -command {apply {{a b} { expr {[$a xMin] - [$b xMin]} }}} $data]
set limits {}
foreach {west east} $data {
    set region [list [expr {[$west xMax] / double($dbu)}] [expr {[$west yMin] / double($dbu)}] \
        [expr {[$east xMin] / double($dbu)}] [expr {$tag_top / double($dbu) + 4.32}]]
    lappend limits [create_blockage -region $region -max_density 50]
}

global_placement -skip_io -timing_driven -routability_driven -density $density
foreach limit $limits {
    odb::dbBlockage_destroy $limit
}
estimate_parasitics -placement
# Both modes hold scan_en by case analysis, which hides the slew on its tree from
# repair, while sign-off judges that slew too (it was 383 ps against 320 at SS). The
# tree is repaired with scan_en free.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
# Setup repair stops early when its first steps leave the clock far from reach, and
# then leaves hundreds of ends on weak cells; going on closes those that it can reach.
layout_close_reachable
repair_timing -setup
detailed_placement
check_placement -verbose -report_file_name $::env(BUILD)/2_place.check.rpt

# placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $::env(BUILD)/2_place.timing.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $::env(BUILD)/2_place.odb
write_def $::env(BUILD)/2_place.def
