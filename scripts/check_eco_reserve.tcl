# ECO reserve on the correction update

# Read the signed-off netlist at the slow corner
foreach name {LIBS NETLIST SPEF SDC RESERVE FROM} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL check-eco-reserve: $name is not set"
        exit 2
    }
}
foreach path [concat $::env(LIBS) $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
    if {![file exists $path]} {
        puts "FAIL check-eco-reserve: missing $path"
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

# Find the X step registers
set starts [get_cells -quiet $::env(FROM)]
if {![llength $starts]} {
    puts "FAIL check-eco-reserve: no register matches $::env(FROM)"
    exit 2
}
puts "[llength $starts] registers match $::env(FROM)"

# Judge the worst setup slack from them
set paths [find_timing_paths -from $starts -path_delay max -group_path_count 1]
if {![llength $paths]} {
    puts "FAIL check-eco-reserve: no timed path from $::env(FROM)"
    exit 2
}
set slack [get_property [lindex $paths 0] slack]
report_checks -from $starts -path_delay max -format end
set verdict [expr {$slack >= $::env(RESERVE) ? "PASS" : "FAIL"}]
puts [format "%s check-eco-reserve: %.3f ns of setup slack from the X step register (reserve %.2f ns)" \
    $verdict $slack $::env(RESERVE)]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
