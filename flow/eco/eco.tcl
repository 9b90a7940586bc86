# Step bound ECO on the routed base

set base_odb $::env(ECO_BASE_ODB)
set out_dir $::env(ECO_OUT)
source $::env(ECO_PATCH_CELLS)
file mkdir $out_dir

read_db $base_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix "u_eco_step_bound"
set touched_nets {}
set new_insts {}

proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 301 "ECO: net $name is not in the base"
    }
    return $net
}

proc eco_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 302 "ECO: instance $name is not in the base"
    }
    return $inst
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Name one bit as the base names it, with escaped brackets
proc eco_bit {name bit} {
    return [format {%s\[%d\]} $name $bit]
}

proc eco_touch {net} {
    if {[lsearch -exact $::touched_nets $net] < 0} {
        lappend ::touched_nets $net
    }
}

proc eco_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_create {master_name name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 303 "ECO: no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    lappend ::new_insts $inst
    return $inst
}

proc eco_connect {inst pin net} {
    # Open kept nets, such as the leaves of the scan enable tree, for the pin
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        eco_touch $old
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
    eco_touch $net
}

# Start an incremental global route before any edit
# The router then keeps the base's plan and replans only the nets that change.
source $::env(PFU_ROOT)/flow/fastroute.tcl
source $::env(PFU_ROOT)/flow/global_route.tcl
global_route -start_incremental

# Find the base registers that the patch reads and writes
set bank "u_register_bank"
set flop_master sg13g2_sdfrbpq_1
set port_nets [dict create busy [eco_net "$bank.busy"] taken_write [eco_net "$bank.taken_write"]]
for {set bit 2} {$bit < 16} {incr bit} {
    dict set port_nets "taken_address\[$bit\]" [eco_net "$bank.taken_address\[$bit\]"]
}
for {set bit 0} {$bit < 8} {incr bit} {
    dict set port_nets "taken_wdata\[$bit\]" [eco_net "$bank.taken_wdata\[$bit\]"]
}
puts "ECO: base registers found"

# Split each X step register from its functional loads
# The register keeps its scan path, and the patch drives the old net, so
# buffers that repair put on the old net stay in front of the adder. The
# next scan input can sit behind those buffers or a pair of inverters, and
# then takes the register's output straight. So does a chain's output
# buffer, where the register ends a chain.
for {set bit 0} {$bit < 12} {incr bit} {
    set flop [eco_inst "u_estimator.step_x\[$bit\]\$_DFFE_PP_"]
    set old_net [[$flop findITerm Q] getNet]
    set raw_net [odb::dbNet_create $block [eco_bit $prefix.step_x $bit]]
    set scan_loads {}
    set front [list $old_net 0]
    for {set depth 0} {$depth < 6 && [llength $front]} {incr depth} {
        set next {}
        foreach {net inverted} $front {
            foreach iterm [$net getITerms] {
                if {[$iterm getMTerm] eq "NULL" || [$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} {
                    lappend scan_loads [list $inst SCD]
                } elseif {[string match scan_chain*_out_buffer [$inst getName]] && !$inverted} {
                    lappend scan_loads [list $inst A]
                } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                    lappend next [[$inst findITerm X] getNet] $inverted
                } elseif {[regexp {^sg13g2_inv_} $master]} {
                    lappend next [[$inst findITerm Y] getNet] [expr {!$inverted}]
                }
            }
        }
        set front $next
    }
    foreach load $scan_loads {
        lassign $load inst pin
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        eco_connect $inst $pin $raw_net
        $inst setDoNotTouch $kept
    }
    eco_connect $flop Q $raw_net
    dict set port_nets "step_x\[$bit\]" $raw_net
    dict set port_nets "bounded_x\[$bit\]" $old_net
}

# Split each low read data bit from its value
for {set bit 0} {$bit < 8} {incr bit} {
    set flop [eco_inst "$bank.read_data\[$bit\]\$_DFFE_PP_"]
    set value_net [[$flop findITerm D] getNet]
    set next_net [odb::dbNet_create $block [eco_bit $prefix.read_value_next $bit]]
    eco_connect $flop D $next_net
    dict set port_nets "read_value\[$bit\]" $value_net
    dict set port_nets "read_value_next\[$bit\]" $next_net
}

# Choose a clock leaf and a chain position for each new register
# Candidates are flip-flops on ungated leaves of clk, nearest the estimator's
# X history first, since the bound feeds the clamp ahead of the correction
# adder in the same cycle, while its write and read have a whole cycle to
# cross to the bank. How many new registers a leaf takes follows its
# buffer: none behind drive 1, one behind drive 2 up to 4 sinks, two behind
# drive 4 up to 7 sinks, four behind drive 8 or more up to the fanout limit
# of 8. Leaves of drive 4 and more are taken first. The tree is built to
# 0.12 ns in leaves of up to 90 um. One more sink on a drive-2 leaf of five
# took its clock pins to 212 ps at the slow corner, while the tree itself
# builds drive-2 leaves of four. Each new register enters its chain just
# ahead of a candidate of its own.
set anchor [eco_center [eco_inst "u_estimator.history_x\[0\]\[0\]\$_SDFFE_PP0P_"]]

# Map the fill cells that the legalizer may clear around a new register
# A candidate needs a free run of a row as wide as a new register within
# the fill reach, the box that is cleared around each new cell, and each
# register is set on such a run. Left to the legalizer, a register went
# 398 um off its leaf on the base of release 1.2, which took that leaf's
# clock pins to 174 ps.
set reach_x [expr {int($::env(ECO_FILL_REACH) * $dbu)}]
set reach_y [expr {$reach_x / 2}]
set fill_bins [dict create]
foreach inst [$block getInsts] {
    if {[string match "sg13g2_fill_*" [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        dict lappend fill_bins "[expr {$x / $reach_y}],[expr {$y / $reach_y}]" \
            [list $y $x [expr {$x + [[$inst getMaster] getWidth]}]]
    }
}
set room_needed [[[ord::get_db] findMaster sg13g2_sdfrbpq_2] getWidth]

proc eco_runs {x y} {
    # Runs of touching fill cells in one row near the point
    set column [expr {$x / $::reach_y}]
    set row [expr {$y / $::reach_y}]
    set fills {}
    for {set dx -3} {$dx <= 3} {incr dx} {
        for {set dy -2} {$dy <= 2} {incr dy} {
            set key "[expr {$column + $dx}],[expr {$row + $dy}]"
            if {![dict exists $::fill_bins $key]} {
                continue
            }
            foreach fill [dict get $::fill_bins $key] {
                lassign $fill fill_y fill_left fill_right
                if {abs($fill_left - $x) < $::reach_x && abs($fill_y - $y) < $::reach_y} {
                    lappend fills $fill
                }
            }
        }
    }
    set runs {}
    set run {}
    foreach fill [lsort -integer -index 0 [lsort -integer -index 1 $fills]] {
        lassign $fill fill_y fill_left fill_right
        if {[llength $run] && [lindex $run 0] == $fill_y && [lindex $run 2] == $fill_left} {
            lset run 2 $fill_right
        } else {
            if {[llength $run]} {
                lappend runs $run
            }
            set run $fill
        }
    }
    if {[llength $run]} {
        lappend runs $run
    }
    return $runs
}

proc eco_room {x y} {
    set widest 0
    foreach run [eco_runs $x $y] {
        set widest [expr {max($widest, [lindex $run 2] - [lindex $run 1])}]
    }
    return $widest
}

proc eco_slot {x y width} {
    # Nearest free run for a new cell, taken from the runs left
    set best ""
    foreach run [eco_runs $x $y] {
        lassign $run run_y run_left run_right
        if {[dict exists $::taken_slots "$run_y,$run_left"]} {
            set run_left [dict get $::taken_slots "$run_y,$run_left"]
        }
        if {$run_right - $run_left < $width} {
            continue
        }
        set distance [expr {abs($run_left + $width / 2 - $x) + abs($run_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $run_y [lindex $run 1] $run_left]
        }
    }
    if {$best eq ""} {
        return ""
    }
    lassign $best distance run_y run_start left
    dict set ::taken_slots "$run_y,$run_start" [expr {$left + $width}]
    return [list $left $run_y]
}

set candidates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $flop_master
        || [string match "*first_stage*" $name] || [string match "*sync*" $name]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set scan_net [[$inst findITerm SCD] getNet]
    if {![regexp {^clknet_leaf_[0-9]+_clk$} [$clock_net getName]]} {
        continue
    }
    set scan_driver [eco_driver $scan_net]
    if {$scan_driver eq "" || [[[$scan_driver getInst] getMaster] getName] ne $flop_master
        || [string match "*first_stage*" [[$scan_driver getInst] getName]]} {
        continue
    }
    lassign [eco_center $inst] x y
    if {[eco_room $x $y] < $room_needed} {
        continue
    }
    set distance [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
    lappend candidates [list $inst $clock_net $distance]
}
# Reserve each new register's run of sites with its leaf
set bound_master sg13g2_sdfrbpq_2
set bound_width [[[ord::get_db] findMaster $bound_master] getWidth]
set bound_height [[[ord::get_db] findMaster $bound_master] getHeight]
set taken_slots [dict create]
set chosen {}
set added [dict create]
foreach smallest_drive {4 2} {
    foreach candidate [lsort -integer -index 2 $candidates] {
        lassign $candidate inst clock_net distance
        regexp {_([0-9]+)$} [[[[eco_driver $clock_net] getInst] getMaster] getName] -> drive
        if {$drive < $smallest_drive || [lsearch -exact -index 0 $chosen $inst] >= 0} {
            continue
        }
        set most_new [expr {$drive >= 8 ? 4 : $drive >= 4 ? 2 : $drive >= 2 ? 1 : 0}]
        set most_sinks [expr {$drive >= 8 ? 8 : $drive >= 4 ? 7 : 4}]
        set extra [expr {[dict exists $added $clock_net] ? [dict get $added $clock_net] : 0}]
        set sinks [expr {[llength [$clock_net getITerms]] - 1 + $extra}]
        if {[llength $chosen] < 8 && $extra < $most_new && $sinks < $most_sinks} {
            lassign [eco_center $inst] x y
            set slot [eco_slot $x $y $bound_width]
            if {$slot eq ""} {
                continue
            }
            dict incr added $clock_net
            lappend chosen [list $inst $sinks $slot]
        }
    }
}
if {[llength $chosen] < 8} {
    utl::error FLW 304 "ECO: only [llength $chosen] places on clock leaves for the new registers"
}
set candidates $chosen

# Add the step bound registers
# Each joins its neighbour's leaf and enters its chain just ahead of it. They
# take the drive-2 scan flip-flop, because each drives the clamp beside the
# estimator and the read multiplexer in the register bank.
set held_places {}
set tie [eco_create sg13g2_tiehi "$prefix.tie_high"]
set tie_net [odb::dbNet_create $block "$prefix.reset_high"]
eco_connect $tie L_HI $tie_net
set reset_values {0 1 1 0 0 0 0 0}
for {set bit 0} {$bit < 8} {incr bit} {
    lassign [lindex $candidates $bit] neighbour sinks slot
    set kind [expr {[lindex $reset_values $bit] ? "PP1P" : "PP0P"}]
    set flop [eco_create $bound_master "[eco_bit $bank.step_bound $bit]\$_SDFFE_${kind}_"]
    lassign $slot left bottom
    dict set held_places $flop [list [expr {$left + $bound_width / 2}] [expr {$bottom + $bound_height / 2}]]
    set q_net [odb::dbNet_create $block [eco_bit $bank.step_bound $bit]]
    set d_net [odb::dbNet_create $block [eco_bit $prefix.step_bound_next $bit]]
    eco_connect $flop Q $q_net
    eco_connect $flop D $d_net
    eco_connect $flop RESET_B $tie_net
    eco_connect $flop CLK [[$neighbour findITerm CLK] getNet]
    eco_connect $flop SCE [[$neighbour findITerm SCE] getNet]
    eco_connect $flop SCD [[$neighbour findITerm SCD] getNet]
    eco_connect $neighbour SCD $q_net
    dict set port_nets "step_bound\[$bit\]" $q_net
    dict set port_nets "step_bound_next\[$bit\]" $d_net
    puts "ECO: step_bound\[$bit\] on [[[$neighbour findITerm CLK] getNet] getName] ($sinks sinks), ahead of [$neighbour getName]"
}

# Take the core reset from the nearest net of its buffer tree
# Only a net with room for the patch's reset pins under the fanout limit of
# 8 will do.
set reset_loads 0
foreach cell $patch_cells {
    foreach {pin net_name} [lindex $cell 2] {
        if {$net_name eq "rst"} {
            incr reset_loads
        }
    }
}
set reset_net [[[eco_inst "u_core_reset.u_bypass"] findITerm X] getNet]
set queue [list $reset_net]
set best_distance -1
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign [eco_center [[eco_driver $net] getInst]] x y
    set distance [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$loads + $reset_loads <= 8 && ($best_distance < 0 || $distance < $best_distance)} {
        set best_distance $distance
        set reset_net $net
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match "sg13g2_buf_*" [[[$iterm getInst] getMaster] getName]]} {
            lappend queue [[[$iterm getInst] findITerm X] getNet]
        }
    }
}
if {$best_distance < 0} {
    utl::error FLW 305 "ECO: no net of the core reset tree has room for $reset_loads more pins"
}
dict set port_nets rst $reset_net
puts "ECO: core reset taken from [$reset_net getName] for $reset_loads pins"

# Add the patch cells
foreach cell $patch_cells {
    lassign $cell master name pins
    set inst [eco_create $master "$prefix.cell[string trim $name _]"]
    foreach {pin net_name} $pins {
        if {[dict exists $port_nets $net_name]} {
            set net [dict get $port_nets $net_name]
        } else {
            set net [$block findNet "$prefix.$net_name"]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "$prefix.$net_name"]
            }
        }
        eco_connect $inst $pin $net
    }
}
global_connect
puts "ECO: [llength $new_insts] cells added, [llength $touched_nets] nets touched"

# Place each new cell at the mean of what it connects to
# Base pins stay put, while new cells start at the anchor and settle in a few
# rounds. The bound registers stay beside the neighbour whose clock leaf they
# join, since a register pulled away by its data lengthens the leaf's wire.
set anchor_x [lindex $anchor 0]
set anchor_y [lindex $anchor 1]
foreach inst $new_insts {
    set place($inst) [list $anchor_x $anchor_y]
    if {[dict exists $held_places $inst]} {
        set place($inst) [dict get $held_places $inst]
    }
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_insts {
        if {[dict exists $held_places $inst]} {
            continue
        }
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match "clknet*" [$net getName]]} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[info exists place($other_inst)]} {
                    lassign $place($other_inst) x y
                } else {
                    lassign [eco_center $other_inst] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            set place($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}

# Clear fill around the new cells
# The legalizer needs free sites near each target. Fill that no new cell
# lands on is put back later under its own name and place.
set reach [expr {int($::env(ECO_FILL_REACH) * $dbu)}]
set cleared_fill {}
foreach inst [$block getInsts] {
    if {![string match "sg13g2_fill_*" [[$inst getMaster] getName]]} {
        continue
    }
    lassign [eco_center $inst] x y
    foreach new $new_insts {
        lassign $place($new) new_x new_y
        if {abs($x - $new_x) < $reach && abs($y - $new_y) < $reach / 2} {
            lappend cleared_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
                                      [$inst getOrient] [$inst getPlacementStatus]]
            odb::dbInst_destroy $inst
            break
        }
    }
}
puts "ECO: [llength $cleared_fill] fill cells cleared"

# Legalize the new cells alone
# Every base cell is locked for the legalizer and gets its status back after.
set statuses {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] >= 0} {
        lassign $place($inst) x y
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    } else {
        lappend statuses $inst [$inst getPlacementStatus]
        if {[$inst isPlaced] && ![$inst isFixed]} {
            $inst setPlacementStatus LOCKED
        }
    }
}
detailed_placement -max_displacement {200 40}
foreach {inst status} $statuses {
    $inst setPlacementStatus $status
}
set moved 0
foreach inst $new_insts {
    lassign [eco_center $inst] x y
    lassign $place($inst) target_x target_y
    set moved [expr {max($moved, abs($x - $target_x) + abs($y - $target_y))}]
}
puts "ECO: new cells legalized, largest move [format %.1f [expr {double($moved) / $dbu}]] um"

# Put back the fill that no new cell covers
set new_boxes {}
foreach inst $new_insts {
    set box [$inst getBBox]
    lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set removed_fill 0
foreach fill $cleared_fill {
    lassign $fill name master_name x y orient status
    set master [[ord::get_db] findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    set y_max [expr {$y + [$master getHeight]}]
    set covered 0
    foreach box $new_boxes {
        lassign $box left bottom right top
        if {$x < $right && $x_max > $left && $y < $top && $y_max > $bottom} {
            set covered 1
            break
        }
    }
    if {$covered} {
        incr removed_fill
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}
global_connect
puts "ECO: $removed_fill fill cells removed under new cells"
check_placement -verbose

# Route the touched nets again
# Their old wires are taken off, and the global router plans them alone
# around the base wiring.
foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -guide_file $out_dir/route.guide
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $out_dir/eco_route_drc.rpt -save_guide_updates -verbose 1
puts "ECO: routed"

# Fill the gaps again
filler_placement -prefix ECO_FILL_ {sg13g2_fill_1 sg13g2_fill_2}
check_placement -verbose

# Trace every scan chain from its input port
# The lines take the stitching step's form, so that the shift check can read
# the ECO's chains.
set flop_total 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
        continue
    }
    set net [list [$bterm getNet] 0]
    set length 0
    set first ""
    set last ""
    while {[lindex $net 0] ne "NULL"} {
        # Follow buffers, delay cells and pairs of inverters to the next scan input
        # Repair may put either on a chain's link.
        set flop ""
        set nets $net
        for {set depth 0} {$depth < 6 && $flop eq "" && [llength $nets]} {incr depth} {
            set outputs {}
            foreach {search inverted} $nets {
                foreach iterm [$search getITerms] {
                    set pin [[$iterm getMTerm] getName]
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {$pin eq "SCD" && !$inverted} {
                        set flop $inst
                        break
                    }
                    if {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
                        lappend outputs [[$inst findITerm X] getNet] $inverted
                    } elseif {$pin eq "A" && [regexp {^sg13g2_inv_} $master]} {
                        lappend outputs [[$inst findITerm Y] getNet] [expr {!$inverted}]
                    }
                }
                if {$flop ne ""} {
                    break
                }
            }
            set nets $outputs
        }
        if {$flop eq ""} {
            break
        }
        incr length
        if {$first eq ""} {
            set first [$flop getName]
        }
        set last [$flop getName]

        # Go on from the flip-flop and from any copy that repair made of it
        # A copy shares the original's data and scan inputs, so it shifts the
        # same bit, and the link may leave from either.
        set net [list [[$flop findITerm Q] getNet] 0]
        foreach iterm [[[$flop findITerm SCD] getNet] getITerms] {
            set copy [$iterm getInst]
            if {$copy ne $flop && [[$iterm getMTerm] getName] eq "SCD"
                && [[$copy findITerm D] getNet] eq [[$flop findITerm D] getNet]} {
                lappend net [[$copy findITerm Q] getNet] 0
            }
        }
        if {$length > 10000} {
            utl::error FLW 305 "ECO: scan chain $chain does not end"
        }
    }
    incr flop_total $length
    puts "scan: chain $chain holds $length flip-flops, from $first to $last"
}
puts "scan: $flop_total flip-flops on the chains"

write_db $out_dir/6_1_fill.odb
puts "ECO: done, [llength $new_insts] cells added, $removed_fill fill cells removed, [llength $touched_nets] nets routed again"
