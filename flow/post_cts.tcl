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
# up to the root, on a net of the SRAM's own clock: never behind a register
# enable gate, which would stop the SRAM with its registers. A buffer at the
# tap drives the wire to the SRAM, and the tap moves up or down the way
# until the SRAM arrives near its target.
set block [ord::get_db_block]
set advance 0.5
set tolerance 0.08
set fanout_limit 8
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]

proc sram_clock_path {leaf root} {
    # Nets that the root reaches through clock buffers alone
    set own [list $root]
    for {set index 0} {$index < [llength $own]} {incr index} {
        foreach iterm [[lindex $own $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] &&
                ![string match *_clock_buffer [$inst getName]]} {
                lappend own [[$inst findITerm X] getNet]
            }
        }
    }

    # Walk up from the leaf, through gates too, and keep the root's own nets
    set path {}
    set net $leaf
    while {$net ne "NULL"} {
        if {$net in $own} {
            lappend path $net
        }
        if {[llength [$net getBTerms]] || $net eq $root} {
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {$master eq "sg13g2_slgcp_1"} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            break
        }
    }
    if {![llength $path]} {
        set path [list $root]
    }
    return $path
}

proc sram_net_arrival {net} {
    foreach bterm [$net getBTerms] {
        return [get_property [get_ports [$bterm getName]] arrival_max_rise]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
        }
    }
    return 0.0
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

proc sram_register_arrival {pins} {
    set arrivals {}
    foreach name $pins {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e3} {
            lappend arrivals $arrival
        }
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

proc sram_room {net} {
    expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]] < $::sram_fanout_limit}
}
set ::sram_fanout_limit $fanout_limit

set sram_paths {}
set sram_steps {}
set sram_targets {}
set sram_registers {}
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
    dict set sram_registers $name [lmap pin $clock_pins {get_full_name $pin}]

    # Start where the tree arrives a buffer's delay ahead of the target
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
    set path [sram_clock_path $leaf [$block findNet $root_name]]
    set step 0
    while {$step < [llength $path] - 1 &&
           ([sram_net_arrival [lindex $path $step]] > [dict get $sram_targets $name] - 0.15 ||
            ![sram_room [lindex $path $step]])} {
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
# Each new buffer loads the tree a little, so the registers' arrival is read
# again in every round.
foreach round {1 2 3 4 5 6 7 8} {
    estimate_parasitics -placement
    set moved 0
    dict for {name path} $sram_paths {
        set target [expr {[sram_register_arrival [dict get $sram_registers $name]] - $advance}]
        set error [expr {[get_property [get_pins $name/A_CLK] arrival_max_rise] - $target}]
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
dict for {name pins} $sram_registers {
    set registers [sram_register_arrival $pins]
    set arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
    puts [format "sram clock: %s clocked at %.3f ns, %.3f ns ahead of its registers, tap %d of %d" \
        $name $arrival [expr {$registers - $arrival}] [dict get $sram_steps $name] [llength [dict get $sram_paths $name]]]
}

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
