# Hand-off views

# Read the routed block
foreach name {STAGE_ODB VIEW_DIR MODEL CORNER LIBS SPEF SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL views: $name is not set"
        exit 2
    }
}
read_db $::env(STAGE_ODB)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
file mkdir [file dirname $::env(MODEL)]

# Read the mode's constraints without their input drivers
# The chip drives the pins itself, and a driving cell held in the model
# would be counted twice. set_driving_cell can't be undone once read.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
read_spef $::env(SPEF)

# Write the timing model of this corner and mode alone
# With several corners loaded the fast model takes the slow clock-to-output.
write_timing_model -library_name pfu_$::env(CORNER) $::env(MODEL)
puts "views: wrote $::env(MODEL)"

# Write the abstract and the netlist once
if {[info exists ::env(ABSTRACT)] && $::env(ABSTRACT) eq "1"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/pfu.lef
    puts "views: wrote $::env(VIEW_DIR)/pfu.lef"
    write_verilog $::env(VIEW_DIR)/pfu.v
    puts "views: wrote $::env(VIEW_DIR)/pfu.v"
}
