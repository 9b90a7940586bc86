# Limits and area on the routed design

# Repair slew and load on extracted wires
# Detours around the buffer memories left drive-1 nets over their slew limit
# at sign-off (2.515 ns against the Liberty limit of 2.507 ns, on a 390 um
# span routed in 1,251 um), although the global routes met it with 20% in
# hand and this extraction reads them under the limit. Sign-off scales wire
# capacitance by 1.12 at the slow corner, so the repair aims at 2.2 ns.
set_max_transition 2.2 [current_design]

# The repair on the extracted routes, with setup slack above
# ROUTE_RECOVER_MARGIN given back as area where it is set, is the router's
# own (ROUTE_REPAIR_TCL, see tools/).
if {![info exists ::env(ROUTE_REPAIR_TCL)] || ![file exists $::env(ROUTE_REPAIR_TCL)]} {
    error "post route: ROUTE_REPAIR_TCL names no repair script"
}
source $::env(ROUTE_REPAIR_TCL)
