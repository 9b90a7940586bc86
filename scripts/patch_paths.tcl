# Worst paths through the ECO patch

# Read the signed-off netlist at one corner
foreach name {LIBS NETLIST SPEF SDC DELAY SPARES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL patch-paths: $name is not set"
        exit 2
    }
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design pfu
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
puts "read $::env(NETLIST), $::env(SPEF) and $::env(SDC)"

# Take the outputs of the used spares from the inventory
set pins {}
set inventory [open $::env(SPARES)]
foreach line [split [read $inventory] "\n"] {
    set fields [split $line ,]
    if {[llength $fields] > 6 && [lindex $fields 6] eq "used"} {
        lappend pins {*}[get_pins -quiet -filter "direction == output" [lindex $fields 0]/*]
    }
}
close $inventory

# Add the outputs of the patch's own cells, where it has any
if {[info exists ::env(PATCH_PATTERN)]} {
    foreach pattern $::env(PATCH_PATTERN) {
        foreach cell [get_cells -quiet $pattern] {
            lappend pins {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
        }
    }
}
if {![llength $pins]} {
    puts "FAIL patch-paths: no used spare in $::env(SPARES) and no cell of the patch"
    exit 2
}
puts "[llength $pins] outputs of used spares"

# Report the worst path through them
report_checks -through $pins -path_delay $::env(DELAY) -format full -digits 3
set paths [find_timing_paths -through $pins -path_delay $::env(DELAY) -group_path_count 1]
puts [format "patch-paths: worst %s slack through the patch %.3f ns" $::env(DELAY) [get_property [lindex $paths 0] slack]]

# List the worst path to each of the twelve worst endpoints
set paths [find_timing_paths -through $pins -path_delay $::env(DELAY) -group_path_count 12 -endpoint_path_count 1]
foreach path $paths {
    puts [format "patch-paths: %s slack %.3f ns from %s to %s" $::env(DELAY) [get_property $path slack] \
              [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
