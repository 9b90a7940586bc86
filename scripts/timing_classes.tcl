# Setup endpoints by class

# Read a signed-off netlist at one corner
foreach name {LIBS NETLIST SPEF SDC OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL timing-classes: $name is not set"
        exit 2
    }
}
foreach path [concat $::env(LIBS) $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
    if {![file exists $path]} {
        puts "FAIL timing-classes: missing $path"
        exit 2
    }
}
set window [expr {[info exists ::env(WINDOW)] ? $::env(WINDOW) : 0.5}]
sta::suppress_msg 1212
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design pfu
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
file mkdir $::env(OUT)
puts "timing-classes: read $::env(NETLIST), $::env(SPEF) and $::env(SDC)"

# Name the class of one path
# The order matters: a memory read into the estimator counts as a memory
# read, and a port path into the register bank as a port path.
proc on_macro {pin} {
    if {[get_property $pin is_port]} {
        return 0
    }
    return [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]
}

proc path_class {start end} {
    set from [get_full_name $start]
    set to [get_full_name $end]
    if {[on_macro $start]} {
        return memory_read
    }
    if {[on_macro $end]} {
        return memory_input
    }
    if {[string match */GATE $to]} {
        if {[string match u_gate_* $to]} {
            return root_gate_enable
        }
        return leaf_gate_enable
    }
    if {[regexp {^(rst_n|reg_rst_n)$} $from] || [regexp {^u_(core|port)_reset[.]} $from]} {
        return reset
    }
    if {[get_property $start is_port] || [get_property $end is_port]} {
        if {[regexp {^(reg_|scan_|test_mode)} $from] || [regexp {^(reg_|scan_)} $to]} {
            return register_bank
        }
        return camera_and_fused_ports
    }
    if {[regexp {^u_register_(bank|port)[.]} $from] || [regexp {^u_register_(bank|port)[.]} $to]} {
        return register_bank
    }
    if {[string match u_estimator.* $from] && [string match u_resampler_b.* $to]} {
        return correction_update
    }
    if {[string match u_estimator.step_* $from]} {
        return correction_update
    }
    if {[regexp {^u_resampler_([ab])[.]} $from -> side] && [string match u_resampler_$side.* $to]} {
        if {[regexp {[.](inverse|fraction)} $from] || [regexp {[.](fraction|point_z)} $to]} {
            return resampler_fraction
        }
        return bracket_step
    }
    regexp {^(u_[a-z_]+)} $to -> unit
    if {![info exists unit]} {
        set unit top
    }
    return other_$unit
}

# Classify every endpoint within the window
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $window]
puts "timing-classes: [llength $ends] endpoints with setup slack under $window ns"
array set count {}
array set failing {}
array set worst {}
array set worst_end {}
set listing [open $::env(OUT)/endpoints.tsv w]
puts $listing "class\tslack_ns\tstartpoint\tendpoint"
foreach path_end $ends {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    set class [path_class $start $end]
    puts $listing [format "%s\t%.3f\t%s\t%s" $class $slack [get_full_name $start] [get_full_name $end]]
    incr count($class)
    if {$slack < 0} {
        incr failing($class)
    }
    if {![info exists worst($class)] || $slack < $worst($class)} {
        set worst($class) $slack
        set worst_end($class) $end
    }
}
close $listing

# Report each class with its worst path
set table [open $::env(OUT)/classes.txt w]
puts $table [format "%-26s %8s %8s %10s  %s" class failing within worst_ns endpoint]
foreach class [lsort [array names count]] {
    set fails [expr {[info exists failing($class)] ? $failing($class) : 0}]
    set line [format "%-26s %8d %8d %10.3f  %s" $class $fails $count($class) $worst($class) \
        [get_full_name $worst_end($class)]]
    puts $table $line
    puts "timing-classes: $line"
}
close $table
foreach class [lsort [array names count]] {
    set report $::env(OUT)/$class.rpt
    report_checks -path_delay max -to $worst_end($class) -fields {fanout cap slew input_pins} -digits 3 > $report
}
report_wns
report_tns
puts "timing-classes: done, classes in $::env(OUT)/classes.txt"
