# Views of the top level, read by every stage
source $::env(LAYOUT_HOOKS)

foreach file [concat [list $::env(TECH_LEF)] $::env(CELL_LEFS) [list $::env(SLICE_LEF)]] {
    read_lef $file
}

# From the clock tree on, each corner of CORNERS (slow fast) reads its own cells and slice
# view from LIBS_<corner>; before it, LIBS and SLICE_LIBS give the slow corner alone.
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach file $::env(LIBS_$corner) {
            read_liberty -corner $corner $file
        }
    }
} else {
    foreach file [concat $::env(LIBS) $::env(SLICE_LIBS)] {
        read_liberty $file
    }
}

# saves a stage as a database and a DEF
proc save_stage {name} {
    write_db $::env(BUILD)/$name.odb
    write_def $::env(BUILD)/$name.def
}

# The slice's clock insertion delay, from its slow-corner view: the mean of the earliest and
# the latest register clock arrival behind its clock pin (min_ and max_clock_tree_path),
# at 20 ps of slew at the pin.
proc slice_insertion {} {
    set file [lsearch -inline $::env(SLICE_LIBS) *_SS.lib]
    if {$file eq ""} { error "setup: no slow-corner view of the slice among '$::env(SLICE_LIBS)'" }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set times {}
    foreach kind {min max} {
        set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\) \\\{\\s*values\\(\"(\[^\"\]+)\""
        if {![regexp $pattern $text -> template values]} { error "setup: no ${kind}_clock_tree_path in $file" }
        regexp "lu_table_template\\($template\\) \\\{\[^\}\]*index_1\\(\"(\[^\"\]+)\"" $text -> index
        set slews [split $index ,]
        set values [split $values ,]
        for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < 20.0} {incr i} {}
        set x1 [lindex $slews [expr {$i - 1}]]
        set x2 [lindex $slews $i]
        set y1 [lindex $values [expr {$i - 1}]]
        set y2 [lindex $values $i]
        lappend times [expr {$y1 + ($y2 - $y1) * (20.0 - $x1) / ($x2 - $x1)}]
    }
    puts [format "setup: slice insertion %.1f to %.1f ps at SS" {*}$times]
    expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}
