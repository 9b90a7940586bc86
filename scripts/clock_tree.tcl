# Clock tree latency and slew

# Read the layout at one corner
foreach name {DEF LEFS LIBS SPEF SDC MODE CORNER CLOCKS OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock_tree: $name is not set"
        exit 2
    }
}
foreach path [concat $::env(DEF) $::env(LIBS) $::env(SPEF) $::env(SDC)] {
    if {![file exists $path]} {
        puts "clock_tree: missing $path"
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
puts "read $::env(DEF) with [llength $::env(LIBS)] Liberty files and $::env(SPEF)"

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "read $::env(SDC) ($::env(MODE) at $::env(CORNER))"

# Find the clock-path slew limit that the constraints set
# The written constraints hold it in one form whatever the source wrote, so
# they are searched rather than the source.
set written [file join [file dirname $::env(OUT)] $::env(MODE)_$::env(CORNER).sdc]
write_sdc $written
set slew_limit ""
set stream [open $written]
foreach line [split [read $stream] "\n"] {
    if {[string match "set_max_transition *-clock_path*" $line]
        && [regexp {\s(-?[0-9.]+(?:[eE]-?[0-9]+)?)\s} $line -> value]} {
        if {$slew_limit eq "" || $value < $slew_limit} {
            set slew_limit $value
        }
    }
}
close $stream

# Collect the pins of the clock network
set network {}
foreach db_net [sta::find_all_clk_nets] {
    set net [get_nets -quiet [$db_net getName]]
    if {$net eq ""} {
        puts "clock_tree: clock net [$db_net getName] not found in the timing graph"
        exit 2
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        dict set network [get_full_name $pin] $pin
    }
    foreach port [get_ports -quiet -of_objects $net] {
        dict set network [get_full_name $port] $port
    }
}
puts "clock network: [dict size $network] pins"
if {[dict size $network] == 0} {
    puts "clock_tree: no clock network"
    exit 2
}

# Record slew at every pin and latency at every sink
# A sink is a clock pin whose cell passes no clock on, a register or a memory.
set stream [open $::env(OUT) w]
puts $stream "mode $::env(MODE)"
puts $stream "corner $::env(CORNER)"
puts $stream "slew_limit [expr {$slew_limit eq "" ? "none" : $slew_limit}]"
set sinks 0
dict for {name pin} $network {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    puts $stream "slew $name $slew"
    if {[get_property $pin direction] ne "input" || [catch {$pin instance} inst]} {
        continue
    }
    set passes 0
    foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            set passes 1
        }
    }
    if {$passes} {
        continue
    }
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    foreach clock $::env(CLOCKS) {
        set found [get_clocks -quiet $clock]
        if {$found eq ""} {
            continue
        }
        set rise [sta::time_sta_ui [lindex [$found waveform] 0]]
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            puts $stream "latency $clock $name [expr {$late - $rise}]"
            incr sinks
        }
    }
}
close $stream
puts "clock sinks: $sinks, slew limit [expr {$slew_limit eq "" ? "none" : $slew_limit}]"
puts "wrote $::env(OUT)"
