# Limits and area on the routed design

# Repair slew and load on extracted wires
# Detours around the buffer memories left drive-1 nets over their slew limit
# at sign-off (2.515 ns against the Liberty limit of 2.507 ns, on a 390 um
# span routed in 1,251 um), although the global routes met it with 20% in
# hand and this extraction reads them under the limit. Sign-off scales wire
# capacitance by 1.12 at the slow corner, so the repair aims at 2.2 ns.
set_max_transition 2.2 [current_design]

# Give setup slack above ROUTE_RECOVER_MARGIN back as area, where it is set
set recover_args {}
if {[info exists ::env(ROUTE_RECOVER_MARGIN)] && $::env(ROUTE_RECOVER_MARGIN) ne ""} {
    set recover_args [list -recover -setup_margin $::env(ROUTE_RECOVER_MARGIN)]
}
repair_routed_timing -rounds 2 -skip_hold {*}$recover_args \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -design_args [list -cap_margin 20]
