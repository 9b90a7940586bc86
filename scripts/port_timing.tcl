# Port timing at one corner and mode

foreach name {LIBS NETLIST SPEF SDC DRIVE REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL port timing: $name is not set"
        exit 2
    }
}

# Read the netlist and its parasitics
# NETLIST is either the routed block (top pfu) or a harness around a view.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design [expr {[info exists ::env(TOP)] ? $::env(TOP) : "pfu"}]
if {$::env(SPEF) ne "none"} {
    read_spef $::env(SPEF)
}

# Read the constraints
# With DRIVE none the ports take ideal edges, which is the point at which a
# timing model's tables start. set_driving_cell can't be undone, so it is
# skipped while the constraints are read.
set ::clock_tree_built 1
if {$::env(DRIVE) eq "none"} {
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
}
read_sdc $::env(SDC)
if {$::env(DRIVE) eq "none"} {
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell
}
puts "port timing: loaded, drive $::env(DRIVE)"

# Report the worst paths from each input and to each output, by edge
# Each report goes to a file of its own, since string capture garbles long
# reports and appends from two writers can interleave.
set ::port_report_dir $::env(REPORT)
file delete -force $::port_report_dir
file mkdir $::port_report_dir
set ::port_report_index [open [file join $::port_report_dir index] w]
set harness [info exists ::env(TOP)]
set ::port_report_count 0
proc port_report {kind words} {
    incr ::port_report_count
    puts $::port_report_index "$::port_report_count $kind $words"
    return [file join $::port_report_dir $::port_report_count]
}
proc port_paths {words search} {
    set report_file [port_report path $words].json
    if {[catch {report_checks {*}$search -format json > $report_file} message]} {
        port_report error $message
    }

    # Write the slacks in full, since the report rounds them to four digits
    set slack_file [open [string map {.json .slack} $report_file] w]
    foreach end [find_timing_paths {*}$search] {
        puts $slack_file "[get_property $end slack] [get_full_name [get_property $end endpoint]]"
    }
    close $slack_file
}

# An output reports the paths from registers and those from input ports apart,
# since only the worst path to a port would show otherwise.
set data_inputs [all_inputs -no_clocks]
foreach port [get_ports *] {
    set port_name [get_full_name $port]
    set is_input [expr {[get_property $port direction] eq "input"}]
    foreach delay {max min} {
        foreach edge {rise fall} {
            if {$is_input} {
                port_paths "$port_name $delay $edge" [list -${edge}_from $port -path_delay $delay -group_path_count 8]
            } else {
                port_paths "$port_name $delay $edge" [list -${edge}_to $port -path_delay $delay \
                    -group_path_count 8 -endpoint_path_count 8]
                port_paths "$port_name $delay $edge" [list -from $data_inputs -${edge}_to $port -path_delay $delay \
                    -group_path_count 8 -endpoint_path_count 8]
            }
        }
    }
}

# Report the clock latency and the arrival at each budget's reference register
if {!$harness} {
    write_sdc -no_timestamp [file join $::port_report_dir effective.sdc]
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        report_clock_latency -clock $clock -digits 4 > [port_report latency $clock_name].txt
        set ::port_budget [at_mean_arrival $clock_name]
        if {[llength $::port_budget] == 4} {
            set report_file [port_report reference "$clock_name [get_full_name [lindex $::port_budget 3]]"].txt
            sta::redirect_file_begin $report_file
            set failed [catch {report_arrival -digits 4 [lindex $::port_budget 3]} message]
            sta::redirect_file_end
            if {$failed} {
                port_report error $message
            }
        }
    }
}
close $::port_report_index
puts "port timing: reported to $::env(REPORT)"
