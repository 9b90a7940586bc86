# Spare cells

set ::spare_block [ord::get_db_block]
set ::spare_dbu [$::spare_block getDbUnitsPerMicron]
set ::spare_cells {}
set ::spare_band [expr {int(37.8 * $::spare_dbu)}]

proc spare_create {master_name name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 141 "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $::spare_block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend ::spare_cells $inst
    return $inst
}

proc spare_net {name} {
    set net [$::spare_block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::spare_block $name]
    }
    return $net
}

# Tie pins in runs of eight, each run on a tie cell at its centre
# Runs follow bands of rows in a snake, as the reset ties do, which keeps
# each tie net short and within the fanout limit of eight.
proc spare_tie {pins master pin prefix kept} {
    set keyed {}
    foreach entry $pins {
        lassign $entry iterm x y
        lappend keyed [list [expr {$y / $::spare_band}] $x $y $iterm]
    }
    set ordered {}
    set band 0
    set run {}
    foreach entry [concat [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {{-1}}] {
        if {[lindex $entry 0] != $band} {
            if {$band % 2} {
                set run [lreverse $run]
            }
            lappend ordered {*}$run
            set run {}
            set band [lindex $entry 0]
        }
        lappend run $entry
    }
    set ties 0
    for {set start 0} {$start < [llength $ordered]} {incr start 8} {
        set members [lrange $ordered $start [expr {$start + 7}]]
        set sum_x 0
        set sum_y 0
        foreach entry $members {
            incr sum_x [lindex $entry 1]
            incr sum_y [lindex $entry 2]
        }
        set name ${prefix}_$ties
        set tie [spare_create $master $name [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
        set net [spare_net ${name}_net]
        [$tie findITerm $pin] connect $net
        foreach entry $members {
            [lindex $entry 3] connect $net
        }
        $net setDoNotTouch $kept
        incr ties
    }
    return $ties
}

proc spare_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_pin {inst pin} {
    return [list [$inst findITerm $pin] {*}[spare_center $inst]]
}

# Hang a spare flip-flop on its clock and scan_en
# The register port's kits take reg_clk, the others clk. Its output gets a
# net for the chain link. The stitch puts it on a chain by its place and the tree builder on a leaf.
set ::spare_scan_enable [[$::spare_block findBTerm scan_en] getNet]

proc spare_flop {inst low_pins high_pins set_pins {clock clk}} {
    upvar $low_pins low
    upvar $high_pins high
    upvar $set_pins set
    [$inst findITerm CLK] connect [[$::spare_block findBTerm $clock] getNet]
    [$inst findITerm SCE] connect $::spare_scan_enable
    [$inst findITerm Q] connect [spare_net [$inst getName]_q]
    lappend low [spare_pin $inst D]
    if {[$inst findITerm SET_B] ne "NULL"} {
        lappend set [spare_pin $inst SET_B] [spare_pin $inst RESET_B]
    } else {
        lappend high [spare_pin $inst RESET_B]
    }
}

# Tie every other input of a gate low
proc spare_gate_pins {inst pins_name} {
    upvar $pins_name pins
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [spare_pin $inst [[$iterm getMTerm] getName]]
        }
    }
}

# Place the step bound pool where the placement ECO of release 1.2 put its cells
set places [open [file join [file dirname [info script]] spare_bound_places.csv]]
set low {}
set high {}
set set_pins {}
set index 0
foreach line [split [read $places] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "master,*" $line]} {
        continue
    }
    lassign [split $line ,] master x y
    set inst [spare_create $master [format spare_bound_%03d $index] \
                  [expr {round($x * $::spare_dbu)}] [expr {round($y * $::spare_dbu)}]]
    if {[string match sg13g2_sdf* $master]} {
        spare_flop $inst low high set_pins
    } else {
        spare_gate_pins $inst low
    }
    incr index
}
close $places
set ties [spare_tie $low sg13g2_tielo L_LO spare_bound_tie_low 1]
incr ties [spare_tie $high sg13g2_tiehi L_HI spare_bound_tie_high 0]
puts "spares: step bound pool of $index cells, $ties tie cells"

# Spread the general pool over each unit's region
# Each unit's placed cells are cut in halves along the longer side until
# there is one part for each kit, and a kit goes to the median of its part.
proc spare_parts {cells count} {
    if {$count <= 1} {
        return [list $cells]
    }
    set xs [lmap cell $cells {lindex $cell 0}]
    set ys [lmap cell $cells {lindex $cell 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $cells]
    set first [expr {$count / 2}]
    set cut [expr {[llength $sorted] * $first / $count}]
    return [concat [spare_parts [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                [spare_parts [lrange $sorted $cut end] [expr {$count - $first}]]]
}

set kit_units {
    u_resampler_a 4 u_resampler_b 4 u_estimator 4 u_calibration_a 4 u_calibration_b 4 u_output 4
    u_register_bank 2 u_buffer_a 2 u_buffer_b 2 u_input_a 2 u_input_b 2 u_fusion 2 u_register_port 2
}
set kit_gates {
    sg13g2_inv_2 sg13g2_inv_4 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1
    sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd3_1
}
set kit_extras {sg13g2_sdfrbpq_1 {} sg13g2_sdfbbp_1 sg13g2_buf_8}
set unit_cells [dict create]
foreach inst [$::spare_block getInsts] {
    if {[regexp {^(u_[a-z_]+)\.} [$inst getName] -> unit] && [dict exists $kit_units $unit]} {
        dict lappend unit_cells $unit [spare_center $inst]
    }
}
set kit 0
set general 0
set low {}
set high {}
set set_pins {}
foreach {unit count} $kit_units {
    if {![dict exists $unit_cells $unit]} {
        utl::error FLW 142 "spares: no placed cells of $unit"
    }
    foreach part [spare_parts [dict get $unit_cells $unit] $count] {
        set middle [lindex [lsort -integer -index 0 $part] [expr {[llength $part] / 2}]]
        set x [lindex $middle 0]
        set y [lindex [lsort -integer -index 1 $part] [expr {[llength $part] / 2}] 1]
        set masters $kit_gates
        set extra [lindex $kit_extras [expr {$kit % 4}]]
        if {$unit eq "u_register_port"} {
            set extra {sg13g2_sdfrbpq_1 sg13g2_sdfbbp_1}
        }
        lappend masters {*}$extra
        foreach master $masters {
            set inst [spare_create $master [format spare_general_%02d_%02d $kit [lsearch -exact $masters $master]] $x $y]
            if {[string match sg13g2_sdf* $master]} {
                spare_flop $inst low high set_pins [expr {$unit eq "u_register_port" ? "reg_clk" : "clk"}]
            } else {
                spare_gate_pins $inst low
            }
            incr general
        }
        puts "spares: kit $kit of [llength $masters] cells in $unit at ([expr {$x / $::spare_dbu}], [expr {$y / $::spare_dbu}])"
        incr kit
    }
}
set ties [spare_tie $low sg13g2_tielo L_LO spare_general_tie_low 1]
incr ties [spare_tie $high sg13g2_tiehi L_HI spare_general_tie_high 0]
incr ties [spare_tie $set_pins sg13g2_tiehi L_HI spare_general_tie_set 1]
puts "spares: general pool of $general cells in $kit kits, $ties tie cells"

# Keep the spares from repair
# Flip-flops stay free until the tree is built, since the tree builder
# stops on a kept sink. The reset ties stay free for their regrouping.
foreach inst $::spare_cells {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_sdf* $master] && ![string match "*tie_high*" [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
global_connect
