# Views and design of one level, from the netlist or from the stage before
source $::env(LAYOUT_HOOKS)
foreach lef $::env(LEFS) {
    read_lef $lef
}

# With CORNERS set (slow fast), each corner reads its own libraries from LIBS_<corner>;
# without it, LIBS serves the one corner.
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach lib $::env(LIBS_$corner) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $::env(LIBS) {
        read_liberty $lib
    }
}

if {[info exists ::env(START)]} {
    read_db $::env(START)
} else {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
}

read_sdc $::env(SDC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
