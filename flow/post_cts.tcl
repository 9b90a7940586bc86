# After the clock tree

# Read the constraints again against the built tree
# Port budgets count from the mean clock arrival at the registers, which
# only the built tree gives.
set ::clock_tree_built 1
source $::env(PFU_SDC)
estimate_parasitics -placement

# Hang each SRAM on the register tree about 0.5 ns ahead of its registers
# Hold into the SRAM pins is 0.9 to 1.04 ns at the slow corner, and the read
# data leaves little of the period. An earlier SRAM clock serves both. The
# tap lies on the way from the leaf that clocks most of the SRAM's registers
# up to the root. A buffer at the tap drives the wire to the SRAM, and the
# tap moves up or down the way until the SRAM arrives near its target.
set block [ord::get_db_block]
set advance 0.5
set tolerance 0.08
set fanout_limit 8
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]

proc sram_clock_path {leaf} {
    set path [list $leaf]
    set net $leaf
    while {![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
        lappend path $net
    }
    return $path
}

proc sram_tap {buffer net} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    set location ""
    foreach bterm [$net getBTerms] {
        set location [lrange [$bterm getFirstPinLocation] 1 2]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set location [[$iterm getInst] getLocation]
        }
    }
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
}

proc sram_room {net} {
    expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]] < $::sram_fanout_limit}
}
set ::sram_fanout_limit $fanout_limit

set sram_paths {}
set sram_steps {}
set sram_targets {}
dict for {name root_name} $::sram_clock_roots {
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm A_CLK]

    # Find the registers beside the SRAM and their clock arrival
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name != A_CLK"]
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set clock_pins {}
    foreach pin [get_fanin -to $inputs -startpoints_only] {
        if {[get_property $pin is_register_clock] && [get_cells -of_objects $pin] ne [get_cells $name]} {
            lappend clock_pins $pin
        }
    }
    foreach pin [get_fanout -from $outputs -endpoints_only] {
        lappend clock_pins {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
    }
    set arrivals {}
    set leaves {}
    foreach pin $clock_pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
            continue
        }
        lappend arrivals $arrival
        dict incr leaves [[[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm CLK] getNet]
    }
    if {![llength $arrivals]} {
        utl::error FLW 122 "SRAM $name has no clocked registers on its pins"
    }
    set registers [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set sram_targets $name [expr {$registers - $advance}]

    # Start two levels above the busiest leaf
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
    set path [sram_clock_path $leaf]
    set step [expr {min(2, [llength $path] - 1)}]
    while {$step < [llength $path] - 1 && ![sram_room [lindex $path $step]]} {
        incr step
    }
    set buffer [odb::dbInst_create $block $buffer_master "${name}_clock_buffer"]
    [$buffer findITerm X] connect [$clock_pin getNet]
    sram_tap $buffer [lindex $path $step]
    dict set sram_paths $name $path
    dict set sram_steps $name $step
    puts [format "sram clock: %s registers at %.3f ns" $name $registers]
}
global_connect

# Move each tap until the SRAM arrives within the tolerance
foreach round {1 2 3 4} {
    estimate_parasitics -placement
    set moved 0
    dict for {name target} $sram_targets {
        set error [expr {[get_property [get_pins $name/A_CLK] arrival_max_rise] - $target}]
        set path [dict get $sram_paths $name]
        set step [dict get $sram_steps $name]
        if {$error > $tolerance && $step < [llength $path] - 1} {
            set next [expr {$step + 1}]
        } elseif {$error < -$tolerance && $step > 0} {
            set next [expr {$step - 1}]
        } else {
            continue
        }
        if {![sram_room [lindex $path $next]]} {
            continue
        }
        sram_tap [$block findInst "${name}_clock_buffer"] [lindex $path $next]
        dict set sram_steps $name $next
        incr moved
    }
    puts "sram clock: moved $moved taps in round $round"
    if {!$moved} {
        break
    }
}
detailed_placement
estimate_parasitics -placement
dict for {name target} $sram_targets {
    set arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
    puts [format "sram clock: %s clocked at %.3f ns for a target of %.3f ns" $name $arrival $target]
}

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
