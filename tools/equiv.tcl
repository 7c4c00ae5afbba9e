# Reference and job file of one eqcheck run: gatesyn tools/equiv.tcl NAME VALUE .. (names in README.rst)

set options [dict create threads 1 budget 3600 memory 16 files "" golden "" lib {} macro {} param {} \
    blackbox {} remove_port {} hold {} clock {}]
foreach {name value} $argv {
    if {$name in {lib macro param blackbox remove_port hold clock}} {
        dict lappend options $name $value
    } else {
        dict set options $name $value
    }
}
foreach name {dir top netlist} {
    if {![dict exists $options $name]} { error "equiv.tcl: '$name' is missing" }
}
if {[dict get $options files] eq "" && ([dict get $options golden] eq "" || [llength [dict get $options blackbox]])} {
    error "equiv.tcl: 'files' is missing"
}
if {![llength [dict get $options clock]]} { error "equiv.tcl: no clock is named" }
set_thread_count [dict get $options threads]

# Real paths: the script can run no other program, so a folder's real path is where cd leads.
proc real_path {path} {
    if {![file exists $path]} { error "equiv.tcl: no file $path" }
    if {[file type $path] eq "link"} { error "equiv.tcl: $path is a symbolic link" }
    set here [pwd]
    if {[file isdirectory $path]} {
        cd $path
        set real [pwd]
    } else {
        cd [file dirname $path]
        set real [file join [pwd] [file tail $path]]
    }
    cd $here
    return $real
}
# eqcheck refuses paths through a symbolic link and inputs in its working folder, so the
# reference goes to dir/in and every path of the job is taken from the real path of dir.
file mkdir [file join [dict get $options dir] in]
set dir [real_path [dict get $options dir]]

# a path inside a folder below the run's folder, as the job names it
proc inside {path} {
    set path [real_path $path]
    set prefix "$::dir/"
    if {[string first $prefix $path] != 0} { error "equiv.tcl: $path lies outside $::dir" }
    set relative [string range $path [string length $prefix] end]
    if {[llength [file split $relative]] < 2} { error "equiv.tcl: $path lies in $::dir itself, not below it" }
    return $relative
}
set netlist [inside [dict get $options netlist]]

# libraries, macros last
set libraries {}
foreach file [concat [dict get $options lib] [dict get $options macro]] {
    if {![file exists $file]} { error "equiv.tcl: no Liberty file $file" }
    read_liberty $file
    lappend libraries [real_path $file]
}

# RTL as a flat reference of word-level cells
proc write_rtl_reference {} {
    set sources {}
    set list [open [dict get $::options files]]
    foreach line [split [read $list] "\n"] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} { lappend sources [real_path $line] }
    }
    close $list
    set read_options [list -top [dict get $::options top]]
    foreach value [dict get $::options param] { lappend read_options -parameter $value }
    foreach module [dict get $::options blackbox] { lappend read_options -blackbox $module }
    read_rtl {*}$read_options {*}$sources
    foreach port [dict get $::options remove_port] { remove_ports $port }

    set reference $::dir/in/reference.v
    set findings $::dir/in/reference.findings
    write_reference -findings $findings $reference
    if {![file exists $reference]} { error "equiv.tcl: no reference was written" }

    # An x, an undriven net or a full or parallel case of the RTL leaves values open, which
    # the netlist may fill in as it likes; only then may the reference's x take any value.
    set open_values {}
    set file [open $findings]
    foreach line [split [read $file] "\n"] {
        set kind [lindex [split $line] 0]
        if {$kind eq "stop"} { error "equiv.tcl: the reference stops: $line" }
        if {$kind in {x undriven full_case parallel_case}} { lappend open_values $line }
    }
    close $file
    foreach line $open_values { puts "equiv.tcl: open value: $line" }
    return [expr {[llength $open_values] ? "dont_care" : "free"}]
}

# Against the RTL, registers may be joined, copied or recoded, and the reference's
# controls are word-level cells. Against another netlist of the same registers, they pair
# by name. Scan chains make the reset registers' outputs feed scan inputs, readers that the
# synthesized netlist lacks although scan_en is held at 0, so the rule on new readers of
# clocks and resets is off there, and glitches on them are not judged.
if {[dict get $options golden] eq ""} {
    set golden_x [write_rtl_reference]
    set design1 {in/reference.v in/reference.v.boxes}
    set design2 [list $netlist in/reference.v.boxes]
    set claim [list "mode: replace" "golden_x: $golden_x" "coarse_cells: true"]
} else {
    set design1 [list [inside [dict get $options golden]]]
    set design2 [list $netlist]
    if {[llength [dict get $options blackbox]]} {
        write_rtl_reference
        lappend design1 in/reference.v.boxes
        lappend design2 in/reference.v.boxes
    }
    set claim [list "registers: paired" "control_rule: off"]
}

# job
proc quoted {items} {
    return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]"
}
set job [open $dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - [quoted $design1]"
puts $job "  - [quoted $design2]"
puts $job "verilog_design1_top: '[dict get $options top]'"
puts $job "verilog_design2_top: '[dict get $options top]'"
puts $job "liberty_files: [quoted $libraries]"
foreach line $claim { puts $job $line }
puts $job "clock: [quoted [dict get $options clock]]"
if {[llength [dict get $options hold]]} {
    set pairs [lmap pair [dict get $options hold] { string map {= {: }} $pair }]
    puts $job "constants: {[join $pairs {, }]}"
}
puts $job "report_json: 'report.json'"
puts $job "log_file: 'check.log'"
puts $job "threads: [dict get $options threads]"
puts $job "budget_wall_s: [dict get $options budget]"
puts $job "budget_rss_gb: [dict get $options memory]"
close $job
puts "equiv.tcl: $dir/job.yaml written ([join $claim {, }])"
