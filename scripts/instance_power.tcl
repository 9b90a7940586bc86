# Power of every instance over one window

# Check the inputs
foreach name {DEF LEFS LIBS SPEF SDC VCD VCD_SCOPE OUT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL instance_power: $name is not set"
        exit 2
    }
}
foreach path [concat $::env(DEF) $::env(LEFS) $::env(LIBS) $::env(SPEF) $::env(SDC) $::env(VCD)] {
    if {![file exists $path]} {
        puts "FAIL instance_power: missing $path"
        exit 2
    }
}
file mkdir $::env(OUT_DIR)

# Read the layout and its parasitics
foreach lib $::env(LIBS) {
    read_liberty $lib
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
puts "instance_power: read $::env(DEF), $::env(SPEF) and $::env(SDC)"

# Annotate the window, then drop the clocks
# This follows the idle-power check, so that every clock pin takes its rate
# from the dump and the totals match that check's.
puts "instance_power: reading $::env(VCD)"
read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)
delete_clock [all_clocks]
with_output_to_variable annotation {report_activity_annotation}
set stream [open $::env(OUT_DIR)/annotation.txt w]
puts $stream $annotation
close $stream
puts $annotation

# Trace the input-pin terms of every instance
# The timer prints each input pin's internal power only in its debug trace,
# and the flip-flops' clock-pin share is read from there. The trace is
# written while the first report computes every instance's power.
puts "instance_power: computing power with the input-pin trace"
sta::redirect_file_begin $::env(OUT_DIR)/input_pins.trace
sta::set_debug power 2
report_power
sta::set_debug power 0
sta::redirect_file_end
with_output_to_variable groups {report_power -format json -digits 6}
set stream [open $::env(OUT_DIR)/groups.json w]
puts $stream $groups
close $stream

# Write every instance's power
puts "instance_power: writing instance power"
set cells [get_cells *]
puts "instance_power: [llength $cells] instances"
report_power -instances $cells -digits 6 > $::env(OUT_DIR)/instances.txt
report_power
puts "instance_power: done"
