# After the clock tree

# Read the constraints again against the built tree
# Port budgets count from the mean clock arrival at the registers, which
# only the built tree gives.
set ::clock_tree_built 1
source $::env(PFU_SDC)
estimate_parasitics -placement

# Keep the spare flip-flops from repair, now that they are on the tree
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Buffer every gate that still drives several cells
# The buffers put in before the tree (flow/pre_cts.tcl, whose procs serve
# here too) should leave none.
set block [ord::get_db_block]
set late_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    lassign [gate_loads $inst] loads flops span
    if {$loads == 1 || ($flops == $loads && $loads <= 4)} {
        continue
    }
    buffer_gate $inst
    puts "gate buffers: [$inst getName] drove $loads cells after the tree, buffered now"
    incr late_buffers
}
puts "gate buffers: $late_buffers gates buffered after the tree"

# Hang each SRAM on the register tree about 0.5 ns ahead of its registers
# Hold into the SRAM pins is 0.9 to 1.04 ns at the slow corner, and the read
# data leaves little of the period. An earlier SRAM clock serves both. The
# tap lies on the way up from the leaf of the SRAM's own clock that clocks
# most of its registers to the root: never behind a register enable gate,
# which would stop the SRAM with its registers. A buffer at the tap drives
# the wire to the SRAM, repeaters cut it into segments, and the tap moves up
# or down the way until the SRAM arrives near its target. Aimed at 0.7 ns,
# the taps climbed to the nets just below the root gates, and four tap
# buffers on one of them took its slew to 187 ps at the slow corner.
set advance [expr {[info exists ::env(SRAM_CLOCK_ADVANCE)] ? $::env(SRAM_CLOCK_ADVANCE) : 0.5}]
set tolerance 0.08
set fanout_limit 8
set ::sram_buffer_master [[ord::get_db] findMaster sg13g2_buf_8]

# Count 0.12 ns for each buffer to the SRAM when picking the first tap
set stage_delay 0.12

# Cut the wire to each SRAM into segments of 350 um at most
# A lone buf_8 at the tap once drove up to 1,430 um to the SRAM, and the
# clock pin saw 303 ps at the slow corner. Segments of 350 um came out at
# 105 ps or less.
set ::sram_segment 350.0

# Map the macros and their halos on a grid of 10 um
set ::sram_grid 10.0
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::sram_origin [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}]]
set ::sram_columns [expr {int(([$core xMax] - [$core xMin]) / $dbu / $::sram_grid) + 1}]
set ::sram_rows [expr {int(([$core yMax] - [$core yMin]) / $dbu / $::sram_grid) + 1}]
array unset ::sram_blocked
array unset ::sram_ways
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    lassign $::sram_origin x0 y0
    set left [expr {max(0, int(ceil(([$box xMin] / double($dbu) - $x0) / $::sram_grid - 0.5)))}]
    set right [expr {min($::sram_columns - 1, int(floor(([$box xMax] / double($dbu) - $x0) / $::sram_grid - 0.5)))}]
    set bottom [expr {max(0, int(ceil(([$box yMin] / double($dbu) - $y0) / $::sram_grid - 0.5)))}]
    set top [expr {min($::sram_rows - 1, int(floor(([$box yMax] / double($dbu) - $y0) / $::sram_grid - 0.5)))}]
    for {set column $left} {$column <= $right} {incr column} {
        for {set row $bottom} {$row <= $top} {incr row} {
            set ::sram_blocked([expr {$row * $::sram_columns + $column}]) 1
        }
    }
}
puts "sram clock: [array size ::sram_blocked] of [expr {$::sram_columns * $::sram_rows}] grid points under macros"

proc sram_clock_path {leaf root} {
    # Nets that the root reaches through clock buffers alone
    set own [list $root]
    for {set index 0} {$index < [llength $own]} {incr index} {
        foreach iterm [[lindex $own $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] &&
                ![string match *_clock_buffer [$inst getName]] && ![string match *_clock_repeater_* [$inst getName]]} {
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

proc sram_net_location {net} {
    # Place of the net's driver in dbu
    set location ""
    foreach bterm [$net getBTerms] {
        set location [lrange [$bterm getFirstPinLocation] 1 2]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set location [[$iterm getInst] getLocation]
        }
    }
    return $location
}

proc sram_pin_point {name} {
    # First free grid point straight off the macro edge at A_CLK, in um
    set inst [[ord::get_db_block] findInst $name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set macro [$inst getBBox]
    set pin [[$inst findITerm A_CLK] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    set gaps [list \
        [expr {[$pin yMin] - [$macro yMin]}] {0 -1} [expr {[$macro yMax] - [$pin yMax]}] {0 1} \
        [expr {[$pin xMin] - [$macro xMin]}] {-1 0} [expr {[$macro xMax] - [$pin xMax]}] {1 0}]
    lassign [lindex [lsort -stride 2 -index 0 -integer $gaps] 1] dx dy
    lassign $::sram_origin x0 y0
    for {set step 1} {$step < 20} {incr step} {
        set px [expr {$x + $dx * $step * $::sram_grid}]
        set py [expr {$y + $dy * $step * $::sram_grid}]
        set cell [expr {int(($py - $y0) / $::sram_grid) * $::sram_columns + int(($px - $x0) / $::sram_grid)}]
        if {![info exists ::sram_blocked($cell)]} {
            break
        }
    }
    return [list $px $py]
}

proc sram_way {from to} {
    # Shortest way between two points in um, as a list of grid points
    lassign $::sram_origin x0 y0
    set columns $::sram_columns
    set rows $::sram_rows
    set cells {}
    foreach point [list $from $to] {
        lassign $point x y
        set column [expr {min($columns - 1, max(0, int(($x - $x0) / $::sram_grid)))}]
        set row [expr {min($rows - 1, max(0, int(($y - $y0) / $::sram_grid)))}]
        lappend cells [expr {$row * $columns + $column}]
    }
    lassign $cells start goal
    if {[info exists ::sram_ways($start,$goal)]} {
        return $::sram_ways($start,$goal)
    }

    # Search breadth first from the goal, so that the way runs from the start
    array set previous [list $goal $goal]
    set front [list $goal]
    while {[llength $front] && ![info exists previous($start)]} {
        set next {}
        foreach cell $front {
            set column [expr {$cell % $columns}]
            set neighbours {}
            if {$column > 0} {lappend neighbours [expr {$cell - 1}]}
            if {$column < $columns - 1} {lappend neighbours [expr {$cell + 1}]}
            if {$cell >= $columns} {lappend neighbours [expr {$cell - $columns}]}
            if {$cell < ($rows - 1) * $columns} {lappend neighbours [expr {$cell + $columns}]}
            foreach neighbour $neighbours {
                if {[info exists previous($neighbour)]} {
                    continue
                }
                if {[info exists ::sram_blocked($neighbour)] && $neighbour != $start} {
                    continue
                }
                set previous($neighbour) $cell
                lappend next $neighbour
            }
        }
        set front $next
    }
    # Go straight over the macros where no way is free
    set way {}
    set cell $start
    if {![info exists previous($start)]} {
        utl::warn FLW 123 "no way clear of the macros from $from to $to"
        while {$cell != $goal} {
            if {$cell % $columns != $goal % $columns} {
                set next [expr {$cell % $columns < $goal % $columns ? $cell + 1 : $cell - 1}]
            } else {
                set next [expr {$cell < $goal ? $cell + $columns : $cell - $columns}]
            }
            set previous($cell) $next
            set cell $next
        }
        set cell $start
    }

    # Follow the search back from the start
    while 1 {
        lappend way [list [expr {$x0 + ($cell % $columns + 0.5) * $::sram_grid}] \
                         [expr {$y0 + ($cell / $columns + 0.5) * $::sram_grid}]]
        if {$cell == $goal} {
            break
        }
        set cell $previous($cell)
    }
    set ::sram_ways($start,$goal) $way
    return $way
}

proc sram_repeaters {name net} {
    # Repeaters needed from a tap on the net, and the length of the way
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [sram_net_location $net] x y
    set way [sram_way [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] [sram_pin_point $name]]
    set length [expr {([llength $way] - 1) * $::sram_grid}]
    list [expr {max(1, int(ceil($length / $::sram_segment))) - 1}] $length $way
}

proc sram_tap {name net} {
    # Hang the tap buffer on the net and lay its repeaters to the SRAM
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffer [$block findInst "${name}_clock_buffer"]
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    $buffer setLocation {*}[sram_net_location $net]
    $buffer setPlacementStatus PLACED

    # Take away the repeaters of the last tap
    set output [$buffer findITerm X]
    $output disconnect
    for {set index 1} {[set inst [$block findInst "${name}_clock_repeater_$index"]] ne "NULL"} {incr index} {
        set inner [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $inner
    }

    # Lay new ones at even steps along the way
    lassign [sram_repeaters $name $net] count length way
    set driver $output
    for {set index 1} {$index <= $count} {incr index} {
        set inner [odb::dbNet_create $block "${name}_clock_$index"]
        $driver connect $inner
        set repeater [odb::dbInst_create $block $::sram_buffer_master "${name}_clock_repeater_$index"]
        [$repeater findITerm A] connect $inner
        lassign [lindex $way [expr {round($index * ([llength $way] - 1) / double($count + 1))}]] x y
        $repeater setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $repeater setPlacementStatus PLACED
        set driver [$repeater findITerm X]
    }
    $driver connect [$block findNet "${name}_clock"]
    dict set ::sram_chains $name [list $count $length]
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
set ::sram_chains {}

set sram_paths {}
set sram_steps {}
set sram_registers {}
dict for {name root_name} $::sram_clock_roots {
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
    set target [expr {$registers - $advance}]
    dict set sram_registers $name [lmap pin $clock_pins {get_full_name $pin}]

    # Take the way up from the leaf of the SRAM's own clock with most of its registers
    set path [list [$block findNet $root_name]]
    foreach {leaf count} [lsort -stride 2 -index 1 -integer -decreasing $leaves] {
        set way [sram_clock_path $leaf [$block findNet $root_name]]
        if {[llength $way] > 1} {
            set path $way
            break
        }
    }

    # Start where the tree arrives early enough for the buffers on the way
    set step 0
    while {$step < [llength $path] - 1} {
        set net [lindex $path $step]
        set stages [expr {1 + [lindex [sram_repeaters $name $net] 0]}]
        if {[sram_room $net] && [sram_net_arrival $net] + $stages * $stage_delay <= $target} {
            break
        }
        incr step
    }
    odb::dbInst_create $block $::sram_buffer_master "${name}_clock_buffer"
    sram_tap $name [lindex $path $step]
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
        sram_tap $name [lindex $path $next]
        dict set sram_steps $name $next
        incr moved
    }
    global_connect
    puts "sram clock: moved $moved taps in round $round"
    if {!$moved} {
        break
    }
}

# Give each tree buffer that drives a tap drive 8
# A tap's drive-8 buffer loads the net that it hangs on. Two taps and two
# tree buffers on a drive-1 tree buffer took its output to 179 ps at the
# slow corner.
set tap_drivers 0
foreach inst [$block getInsts] {
    if {![string match *_clock_buffer [$inst getName]]} {
        continue
    }
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        if {[lsearch -exact {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} [[$driver getMaster] getName]] < 0} {
            continue
        }
        set kept [$driver isDoNotTouch]
        $driver setDoNotTouch 0
        $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
        $driver setDoNotTouch $kept
        puts "sram clock: [$driver getName] drives the tap of [$inst getName], now at drive 8"
        incr tap_drivers
    }
}
puts "sram clock: $tap_drivers tree buffers moved to drive 8 for their taps"

# Keep the taps and repeaters from repair, then legalize
foreach inst [$block getInsts] {
    if {[string match *_clock_buffer [$inst getName]] || [string match *_clock_repeater_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
detailed_placement
estimate_parasitics -placement
dict for {name pins} $sram_registers {
    set registers [sram_register_arrival $pins]
    set arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
    lassign [dict get $::sram_chains $name] count length
    puts [format "sram clock: %s clocked at %.3f ns, %.3f ns ahead of its registers, tap %d of %d, %d repeaters over %.0f um" \
        $name $arrival [expr {$registers - $arrival}] [dict get $sram_steps $name] [llength [dict get $sram_paths $name]] \
        $count $length]
}

# Widen the upper clock nets where CLOCK_NDR_WIDTH_SCALE is set
# The tree builder gives the nets above its leaves a rule of double spacing
# at minimum width. On the 125 MHz grade's release 1.6 layout, one of them
# ran from a buffer in the channel between camera B's coefficient memory and
# buffer memory round the memory to its two loads, 661 um of wire with
# 1,349 ohm, and its far load saw 165 ps of clock slew at the slow corner
# against the constraints' 150 ps. The same rule at the scaled width lowers
# the resistance of every such net.
if {[info exists ::env(CLOCK_NDR_WIDTH_SCALE)] && $::env(CLOCK_NDR_WIDTH_SCALE) ne ""} {
    set ndr [$block findNonDefaultRule CTS_NDR_0]
    if {$ndr eq "NULL"} {
        utl::error FLW 131 "the clock tree left no non-default rule CTS_NDR_0 to widen"
    }
    set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
    foreach rule [$ndr getLayerRules] {
        set layer [[$rule getLayer] getName]
        if {![regexp {^Metal[1-5]$} $layer]} {
            continue
        }
        set width [expr {int(round([$rule getWidth] * $::env(CLOCK_NDR_WIDTH_SCALE) / $grid) * $grid)}]
        $rule setWidth $width
        puts "clock rule: $layer width [expr {$width / double($dbu)}] um"
    }
    set ruled 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq $ndr} {
            incr ruled
        }
    }
    puts "clock rule: CTS_NDR_0 widened by $::env(CLOCK_NDR_WIDTH_SCALE) on $ruled nets"
}

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement

# Give spare setup slack back as area
# Downsizing and buffer removal keep the repair's own margin on every path,
# and the repair after global routing mends what the routes take back.
repair_timing -recover_power 100 -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
