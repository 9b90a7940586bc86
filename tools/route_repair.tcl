# Repair on the detailed routes (laypnr)

# Sourced by flow/post_route.tcl, which sets the slew target. laypnr's
# repair_routed_timing extracts the routed wires, repairs slew, load and setup
# on them, routes and extracts again, and undoes a round that does not gain.
# Two rounds, no hold repair (the clock tree stage's repair holds hold), and
# repair_design's load margin of 20%, as the flow's CAP_MARGIN. Where
# ROUTE_RECOVER_MARGIN is set, setup slack above it is given back as area.
set recover_args {}
if {[info exists ::env(ROUTE_RECOVER_MARGIN)] && $::env(ROUTE_RECOVER_MARGIN) ne ""} {
    set recover_args [list -recover -setup_margin $::env(ROUTE_RECOVER_MARGIN)]
}
repair_routed_timing -rounds 2 -skip_hold {*}$recover_args \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -design_args [list -cap_margin 20]
