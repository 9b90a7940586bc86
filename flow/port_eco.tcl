# Port buffers to their ports, as an ECO on the routed design

# Runs before fill on the detailed routes. The block's timing views hold one
# capacitance for each input pin, so a port that reaches its buffer over a
# long wire reads optimistic behind a driver stronger than the specified one.
# Each port that matches a pattern of PORT_ECO_PORTS and whose buffer lies
# over PORT_ECO_MIN_UM from it gets its buffer moved to the port, as
# flow/port_buffers.tcl does for all ports before placement; the buffer then
# drives the wire inside the block. Antenna diodes on the port's net move
# with the buffer, since the net would run to them otherwise.
# PORT_ECO_BUFFER, where set, is the buffer's new type. Only the moved
# cells' nets are routed again, and the stage stops on a slew or capacitance
# fault or a setup or hold miss.
if {![info exists ::env(PORT_ECO_PORTS)] || [string trim $::env(PORT_ECO_PORTS)] eq ""} {
    puts "port ECO: no ports listed"
    return
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set min_distance 0
if {[info exists ::env(PORT_ECO_MIN_UM)] && $::env(PORT_ECO_MIN_UM) ne ""} {
    set min_distance [expr {$::env(PORT_ECO_MIN_UM) * $dbu}]
}

# Find a port's buffer and diodes: a buffer alone, or with antenna diodes
# The result is empty for a port without a net or cell.
proc port_eco_cells {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    if {[llength [$net getBTerms]] != 1} {
        error "port ECO: [$bterm getName] shares its net with another port"
    }
    set buffers {}
    set diodes {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
            lappend diodes $inst
        } else {
            lappend buffers $inst
        }
    }
    if {[llength $buffers] == 0} {
        return {}
    }
    if {[llength $buffers] != 1 || ![string match sg13g2_buf_* [[[lindex $buffers 0] getMaster] getName]]} {
        error "port ECO: [$bterm getName] does not drive one buffer alone"
    }
    return [list [lindex $buffers 0] $diodes]
}

# Note where every cell stands, so that cells moved by legalization are found
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}

source [file join [file dirname [info script]] fastroute.tcl]
source [file join [file dirname [info script]] global_route.tcl]
global_route -start_incremental
set buffers {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set matched 0
    foreach pattern $::env(PORT_ECO_PORTS) {
        if {[string match $pattern $port]} {
            set matched 1
        }
    }
    if {!$matched} {
        continue
    }
    set cells [port_eco_cells $bterm]
    if {$cells eq ""} {
        puts "port ECO: $port drives no cell, left"
        continue
    }
    lassign $cells inst diodes
    set pin_box [$bterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lassign [$inst getLocation] old_x old_y
    set old_distance [expr {abs($old_x - $pin_x) + abs($old_y - $pin_y)}]
    if {$old_distance <= $min_distance} {
        continue
    }
    if {[info exists ::env(PORT_ECO_BUFFER)] && $::env(PORT_ECO_BUFFER) ne ""} {
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        replace_cell [$inst getName] $::env(PORT_ECO_BUFFER)
        $inst setDoNotTouch $kept
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach diode $diodes {
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
    }
    lappend buffers $inst
    puts [format "port ECO: %s buffer %s (%s) and %d diodes moved from %.1f um away" $port [$inst getName] \
        [[$inst getMaster] getName] [llength $diodes] [expr {$old_distance / double($dbu)}]]
}
if {[llength $buffers] == 0} {
    error "port ECO: no port buffer to move"
}
detailed_placement
check_placement

# Route again the nets of every cell that moved
set nets [dict create]
set moved 0
foreach inst [$block getInsts] {
    if {[dict get $before [$inst getName]] eq [$inst getLocation] && [lsearch -exact $buffers $inst] < 0} {
        continue
    }
    incr moved
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "port ECO: $moved cells moved, [dict size $nets] nets to route again"
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/5_3_port_eco_drc.rpt -save_guide_updates -verbose 1
check_antennas
if {![design_is_routed]} {
    error "port ECO: the design has unrouted nets"
}

# Time the result on extracted wires
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OBJECTS_DIR)/5_3_port_eco.spef
read_spef $::env(OBJECTS_DIR)/5_3_port_eco.spef
foreach inst $buffers {
    report_net -digits 4 [[[$inst findITerm X] getNet] getName]
    report_checks -through [$inst getName]/X -format end -fields {slew cap}
}
# The slew target of the repair on the routes (flow/post_route.tcl)
set_max_transition 2.2 [current_design]
report_check_types -max_slew -max_capacitance -violators
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "port ECO: setup %.3f ns, hold %.3f ns" $setup $hold]
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
    error "port ECO: slew or capacitance faults"
}
if {$setup < 0 || $hold < 0} {
    error "port ECO: setup or hold misses"
}
puts "port ECO: done"
