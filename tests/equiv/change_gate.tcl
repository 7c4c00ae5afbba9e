# A netlist whose first FROM cell becomes TO: tclsh change_gate.tcl IN OUT FROM TO

# Without a FROM cell the case could pass unchanged, so that is an error.
lassign $argv source target from to
set in [open $source]
set out [open $target w]
set changed ""
while {[gets $in line] >= 0} {
    if {$changed eq "" && [lindex $line 0] eq $from} {
        set name [lindex $line 1]
        regsub -- $from $line $to line
        set changed $name
    }
    puts $out $line
}
close $in
close $out
if {$changed eq ""} { error "change_gate: $source has no $from" }
puts "change_gate: $changed changed from $from to $to"
