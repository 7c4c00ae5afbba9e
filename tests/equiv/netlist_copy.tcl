# Copy of a flat netlist for the equivalence checker: tclsh netlist_copy.tcl IN OUT PORT..

# Fill and tap cells have no connections and no Liberty, so they are left out. A named port
# that the netlist lacks is an error, so a renamed port cannot slip through.
lassign $argv source target
set removed [lrange $argv 2 end]
set in [open $source]
set out [open $target w]

# port list of the module header, after any comment
set header ""
while {[gets $in line] >= 0} {
    if {$header eq "" && ![regexp {^\s*module\s} $line]} {
        puts $out $line
        continue
    }
    append header $line "\n"
    if {[string match "*);*" $line]} break
}
if {![regexp {^\s*module\s+(\S+)\s*\((.*)\);} $header -> module ports]} {
    error "netlist_copy: no module header in $source"
}
set kept {}
foreach port [split $ports ","] {
    set port [string trim $port]
    if {$port ni $removed} { lappend kept $port }
}
puts $out "module $module ([join $kept {, }]);"

# declarations and instances
set found {}
set dropped 0
while {[gets $in line] >= 0} {
    if {[regexp {^\s*output\s+(\[[^\]]+\]\s+)?([^\s;]+)\s*;} $line -> range name] && $name in $removed} {
        puts $out " wire $range$name;"
        lappend found $name
        continue
    }
    if {[regexp {^\s*\S+\s+\S+\s*\(\);\s*$} $line]} {
        incr dropped
        continue
    }
    puts $out $line
}
close $in
close $out

foreach name $removed {
    if {$name ni $found} { error "netlist_copy: $source has no output $name" }
}
puts "netlist_copy: [llength $found] ports made wires, $dropped unconnected instances left out"
