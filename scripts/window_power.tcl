# Power of one activity window

# Read the layout at the typical corner
foreach name {DEF LEFS LIBS SPEF SDC VCD VCD_SCOPE OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "window_power: $name is not set"
        exit 2
    }
}
foreach path [concat $::env(DEF) $::env(LIBS) $::env(SPEF) $::env(SDC) $::env(VCD)] {
    if {![file exists $path]} {
        puts "window_power: missing $path"
        exit 2
    }
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)

# Read the constraints as before the tree
# Port delays then count from the clocks themselves rather than from a
# register's clock pin, which crashed the timer once the clocks were dropped.
read_sdc $::env(SDC)
puts "read $::env(DEF), $::env(SPEF) and $::env(SDC)"

# Annotate the window's activity
read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)

# Drop the clocks, keeping drives, loads and case analysis
# The timer gives every pin of a clock network its clock's full rate, even
# where the dump shows a gated branch standing still, and ignores set
# activities there. Without clocks every pin takes its rate from the dump,
# so that the root and leaf gates count. The dump is read first, because
# reading it needs a clock.
delete_clock [all_clocks]

# Count the annotated pins
with_output_to_variable annotation {report_activity_annotation}
puts $annotation
set annotated 0
set unannotated 0
foreach line [split $annotation "\n"] {
    if {[regexp {^\s*vcd\s+(\d+)} $line -> count]} {
        set annotated $count
    } elseif {[regexp {^\s*unannotated\s+(\d+)} $line -> count]} {
        set unannotated $count
    }
}

# Write the power groups and the annotation counts
with_output_to_variable groups {report_power -format json -digits 6}
set stream [open $::env(OUT) w]
puts $stream "{\"annotated\": $annotated, \"unannotated\": $unannotated, \"groups\": $groups}"
close $stream
report_power
puts "wrote $::env(OUT)"
