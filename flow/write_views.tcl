# Hand-off views

# Read the routed block
foreach name {STAGE_ODB VIEW_DIR CORNER LIBS SPEF SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL views: $name is not set"
        exit 2
    }
}
read_db $::env(STAGE_ODB)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
file mkdir $::env(VIEW_DIR)

# Read the constraints of the functional mode
# The timing model must not carry the input driver of the block's own
# constraints, because the chip drives the pins itself.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_drive 0 [all_inputs]
read_spef $::env(SPEF)

# Write the timing model of this corner alone
# Each corner is written in a session of its own, since with several
# corners loaded the fast model takes the slow clock-to-output.
write_timing_model -library_name pfu_$::env(CORNER) $::env(VIEW_DIR)/pfu_$::env(CORNER).lib
puts "views: wrote $::env(VIEW_DIR)/pfu_$::env(CORNER).lib"

# Write the abstract and the netlist with the typical corner
if {$::env(CORNER) eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/pfu.lef
    puts "views: wrote $::env(VIEW_DIR)/pfu.lef"
    write_verilog $::env(VIEW_DIR)/pfu.v
    puts "views: wrote $::env(VIEW_DIR)/pfu.v"
}
