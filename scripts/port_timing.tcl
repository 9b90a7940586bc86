# Port timing of the routed block at one corner

foreach name {CORNER LIBS NETLIST SPEF SDC REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL check views: $name is not set"
        exit 2
    }
}

# Read the routed netlist and its parasitics
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design pfu
read_spef $::env(SPEF)

# Constrain it as the timing model was written
# The inputs are driven by ideal edges, so that the port figures match the
# model's first slew index.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_drive 0 [all_inputs]
puts "check views: $::env(CORNER) loaded"

# Capture a report as text, with its error in place of the report
proc capture {args} {
    sta::redirect_string_begin
    if {[catch {{*}$args} message]} {
        sta::redirect_string_end
        return "error: $message"
    }
    return [sta::redirect_string_end]
}

# Report the worst paths from each input and to each output
set report [open $::env(REPORT) w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
        set from [list -from $port]
    } else {
        set from [list -to $port]
    }
    foreach delay {max min} {
        puts $report "@@ path $name $delay"
        puts $report [capture report_checks {*}$from -path_delay $delay -group_path_count 8 -format json]
    }
}

# Report the clock insertion delay
foreach clock [all_clocks] {
    puts $report "@@ latency [get_name $clock]"
    puts $report [capture report_clock_latency -clock $clock]
}
close $report
puts "check views: $::env(CORNER) reported to $::env(REPORT)"
