# A netlist with one gate changed, for the failing case: tclsh change_gate.tcl IN OUT FROM TO
#
# The first instance of cell FROM becomes cell TO, which must have the same pins (an AND2 to
# an OR2, say). A netlist without FROM is an error, so the case cannot pass unchanged.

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
