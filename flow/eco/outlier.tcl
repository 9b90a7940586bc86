# Outlier column ECO on the routed base

set base_odb $::env(ECO_BASE_ODB)
set out_dir $::env(ECO_OUT)
source $::env(ECO_PATCH_CELLS)
file mkdir $out_dir

read_db $base_odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched_nets {}
source $::env(PFU_ROOT)/flow/eco/eco_lib.tcl

# Start an incremental global route before any edit
source $::env(PFU_ROOT)/flow/fastroute.tcl
source $::env(PFU_ROOT)/flow/global_route.tcl
global_route -start_incremental

# Index the base registers by their RTL names
# Synthesis appends the register's kind to each name. The tie cells of the
# registers' reset pins take the same names with a number.
set registers [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]
        && [regexp {^(.+)\$_[A-Z0-9]+(?:_[A-Z0-9]+)*_$} [string map {\\ {}} [$inst getName]] -> name]} {
        dict set registers $name $inst
    }
}
puts "ECO: [dict size $registers] base registers"

proc register {name} {
    if {![dict exists $::registers $name]} {
        utl::error FLW 311 "ECO: register $name is not in the base"
    }
    return [dict get $::registers $name]
}

proc pin_net {name pin} {
    return [[[register $name] findITerm $pin] getNet]
}

proc loads_of {net} {
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Read the slack of the base's clock leaves
# A new sink delays its leaf's clock: four more flip-flops on leaf 79 of
# camera B's front clock made it 0.07 ns later at the slow corner, and the
# slower edge and the rerouted leaf cost its launching flip-flop 0.13 ns more
# (a trial of layout outlier-3's patch stage).
# That costs setup on the paths that the leaf launches and hold on those that
# it captures, so a leaf takes new flip-flops only with 0.5 ns of setup slack
# on the first and 0.05 ns of hold slack on the second, and at most two of
# them. This extraction reads camera B's worst write stage path 0.22 ns
# better than sign-off does (+0.249 against +0.028 ns, release 1.5), so a
# leaf at the bound keeps about 0.2 ns at sign-off.
set leaf_added [dict create]
set most_added 2
set leaf_slack_file [lsearch -inline $::env(ECO_INPUTS) *leaf_slack.csv]
if {$leaf_slack_file eq "" || ![file readable $leaf_slack_file]} {
    utl::error FLW 316 "ECO: no leaf slack file among ECO_INPUTS"
}
set leaf_slack [dict create]
set stream [open $leaf_slack_file]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^([^#,][^,]*),([-0-9.e+]+),([-0-9.e+]+)$} $line -> leaf setup hold]} {
        dict set leaf_slack $leaf [list $setup $hold]
    } elseif {$line ne "" && ![string match "#*" $line] && ![string match "leaf,*" $line]} {
        utl::error FLW 317 "ECO: unread line in $leaf_slack_file: $line"
    }
}
close $stream
set least_setup 0.5
set least_hold 0.05

# Find the clock gate or port at the root of a register's clock leaf
set clock_roots [dict create]

proc clock_root {inst} {
    set leaf [[$inst findITerm CLK] getNet]
    if {![dict exists $::clock_roots $leaf]} {
        set net $leaf
        while {[set driver [eco_driver $net]] ne ""
               && [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
            set net [[[$driver getInst] findITerm A] getNet]
        }
        dict set ::clock_roots $leaf [expr {$driver eq "" ? [$net getName] : [[$driver getInst] getName]}]
    }
    return [dict get $::clock_roots $leaf]
}

# Tell the cells that judge or follow the late discard decision
proc late_cell {inst} {
    return [regexp {\.(late_|judge_|held_low|undo)} [$inst getName]]
}

# Find the nearest clock leaf within reach with room for another flip-flop
# Each leaf comes with the most loads that its buffer may drive.
proc leaf_with_room {place leaves reaches} {
    foreach reach $reaches {
        set best ""
        foreach leaf $leaves {
            lassign $leaf net leaf_place most
            set gap [distance $place $leaf_place]
            if {[loads_of $net] >= $most || $gap > $reach * $::dbu
                || ([dict exists $::leaf_added $net] && [dict get $::leaf_added $net] >= $::most_added)} {
                continue
            }
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $net]
            }
        }
        if {$best ne ""} {
            dict incr ::leaf_added [lindex $best 1]
            return [lindex $best 1]
        }
    }
    utl::error FLW 312 "ECO: no clock leaf of the front clock gate within $reach um has room for another flip-flop"
}

# Find a tie net with room for more pins, or add a tie cell
# A base tie of the kind within 1,200 um serves first, the nearest one, since
# a constant's wire has no timing. The ties are indexed once the spares that
# the patch takes have left theirs.
proc index_ties {} {
    set ::ties [dict create sg13g2_tiehi {} sg13g2_tielo {}]
    set ::tie_room [dict create]
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $::ties $master]} {
            continue
        }
        set net [[$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
        if {$net ne "NULL"} {
            dict lappend ::ties $master [list $net [eco_center $inst]]
            dict set ::tie_room $net [expr {8 - [loads_of $net]}]
        }
    }
}

proc tie_net {kind place loads prefix} {
    set best ""
    foreach tie [dict get $::ties $kind] {
        lassign $tie net tie_place
        if {[dict get $::tie_room $net] < $loads} {
            continue
        }
        set gap [distance $place $tie_place]
        if {$gap < 1200 * $::dbu && ($best eq "" || $gap < [lindex $best 0])} {
            set best [list $gap $net]
        }
    }
    if {$best ne ""} {
        set net [lindex $best 1]
    } else {
        set number [llength $::new_cells]
        set tie [odb::dbInst_create $::block [$::db findMaster $kind] "$prefix.tie_cell_$number"]
        $tie setLocation {*}$place
        lappend ::new_cells $tie
        set net [odb::dbNet_create $::block "$prefix.tie_$number"]
        eco_connect $tie [expr {$kind eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}] $net
        dict lappend ::ties $kind [list $net $place]
        dict set ::tie_room $net 8
    }
    dict incr ::tie_room $net [expr {-$loads}]
    return $net
}

# Find a scan enable net with room, or add a buffer to the scan enable tree
# The tree's leaves are full, so a new buffer takes the place of one base
# flip-flop on the nearest leaf and drives it together with up to seven new
# ones.
set scan_buffers {}

proc scan_enable_net {place prefix candidates} {
    foreach net $::scan_buffers {
        if {[loads_of $net] < 8 && [string match $prefix.* [$net getName]]} {
            return $net
        }
    }
    set best ""
    foreach inst $candidates {
        if {[lsearch -exact $::scan_buffers [[$inst findITerm SCE] getNet]] >= 0} {
            continue
        }
        set gap [distance $place [eco_center $inst]]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $inst]
        }
    }
    set taken [lindex $best 1]
    set leaf [[$taken findITerm SCE] getNet]
    set number [llength $::scan_buffers]
    set buffer [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_2] "$prefix.scan_enable_buffer_$number"]
    lappend ::new_cells $buffer
    set net [odb::dbNet_create $::block "$prefix.scan_enable_$number"]
    eco_connect $buffer X $net
    eco_move_loads [list [list $taken SCE]] $net
    eco_connect $buffer A $leaf
    lappend ::scan_buffers $net
    puts "ECO: scan enable buffer $number takes [$taken getName] from [$leaf getName]"
    return $net
}

# Find the free spare gates
# A spare is free while its inputs sit on tie nets.
set free_spares [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_tie_* [$inst getName]]} {
        continue
    }
    set master [[$inst getMaster] getName]
    set free 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver [eco_driver [$iterm getNet]]
        if {$driver eq "" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            set free 0
        }
    }
    if {$free && ![string match sg13g2_sdf* $master]} {
        dict lappend free_spares $master $inst
    }
}
set spares_used {}

# List the cells with a clock pin, the registers and clock gates
set clocked {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm CLK]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL" && ![string match spare_* [$inst getName]]} {
        lappend clocked $inst
    }
}

set flop_master [$db findMaster sg13g2_sdfrbpq_1]
set strong_flop_master [$db findMaster sg13g2_sdfrbpq_2]
set new_cells {}
set new_flops {}
set reset_pins {}
set constants {}
foreach camera {a b} {
    set unit u_buffer_$camera
    set source u_calibration_$camera
    set prefix u_eco_outlier_$camera
    set port_nets [dict create]

    # Tap the base registers that the patch reads
    dict set port_nets point_valid [pin_net $source.point_valid Q]
    dict set port_nets gap_mark [pin_net $unit.gap_mark Q]
    dict set port_nets mark_next [pin_net $unit.gap_mark D]
    dict set port_nets fill_bank [pin_net $unit.fill_bank Q]
    for {set bit 0} {$bit < 10} {incr bit} {
        dict set port_nets "even_entry\[$bit\]" [pin_net "$unit.memory_entry\[$bit\]" Q]
        dict set port_nets "odd_entry\[$bit\]" [pin_net "$unit.memory_entry\[[expr {10 + $bit}]\]" Q]
    }
    for {set bit 0} {$bit < 4} {incr bit} {
        dict set port_nets "point_confidence\[$bit\]" [pin_net "$source.point_confidence\[$bit\]" Q]
    }
    for {set bit 0} {$bit < 12} {incr bit} {
        dict set port_nets "max_gap\[$bit\]" [pin_net "u_register_bank.max_gap\[$bit\]" Q]
    }
    for {set bit 0} {$bit < 11} {incr bit} {
        dict set port_nets "even_rise\[$bit\]" [pin_net "$unit.write_data\[[expr {16 + $bit}]\]" Q]
        dict set port_nets "odd_rise\[$bit\]" [pin_net "$unit.write_data\[[expr {48 + $bit}]\]" Q]
    }
    puts "ECO: camera $camera, base registers tapped"

    # Take a valid column 0 from the base's own logic
    # The base finds column 0 from the index registers, which launch camera
    # B's worst paths: sign-off reads +0.028 ns from bit 9 of its index to a
    # clock gate of the write stage (release 1.5). Tapping bit 8 cost its
    # register 0.13 ns (a trial of layout outlier-3's patch stage), and every
    # net where all ten bits meet lies on those paths too. The base also loads the bank register at
    # a valid column 0, from a NAND gate of column 0 and point_valid with
    # ample slack, and that is the flag that the patch takes (first_valid_n,
    # low at a valid column 0), with one pin more. Each net is followed from
    # the index registers and point_valid as the index bits whose zero it
    # tells, high or low, and whether point_valid joins: a NOR or an OR gate
    # of index bits, a buffer or an inverter, AND or NAND gates of high flags
    # and point_valid, and OR or NOR gates of low flags. A high flag gets an
    # inverter beside its gate.
    set flag_of [dict create]
    for {set bit 0} {$bit < 10} {incr bit} {
        dict set flag_of [pin_net "$source.point_index\[$bit\]" Q] [list index $bit 0]
    }
    dict set flag_of [dict get $port_nets point_valid] [list high {} 1]
    set candidates {}
    set frontier [dict keys $flag_of]
    while {![llength $candidates] && [llength $frontier]} {
        set next {}
        foreach from $frontier {
            foreach iterm [$from getITerms] {
                set gate [$iterm getInst]
                if {![$iterm isInputSignal]
                    || ![regexp {^sg13g2_(nor|or|and|nand|inv|buf)[234]?_} [[$gate getMaster] getName] -> kind]} {
                    continue
                }
                set out [[lindex [lsearch -all -inline -not [lmap term [$gate getITerms] {expr {[$term isOutputSignal] ? $term : ""}}] {}] 0] getNet]
                if {$out eq "NULL" || [dict exists $flag_of $out]} {
                    continue
                }
                set polarities {}
                set bits {}
                set valid 0
                set known 1
                foreach input [$gate getITerms] {
                    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                        continue
                    }
                    if {![dict exists $flag_of [$input getNet]]} {
                        set known 0
                        break
                    }
                    lassign [dict get $flag_of [$input getNet]] polarity input_bits input_valid
                    lappend polarities $polarity
                    lappend bits {*}$input_bits
                    set valid [expr {$valid || $input_valid}]
                }
                set polarities [lsort -unique $polarities]
                if {!$known || [llength $polarities] != 1 || [llength [lsort -unique $bits]] != [llength $bits]} {
                    continue
                }
                # An index bit is high at one; a flag is high or low at zero
                set polarity [switch -- "$kind,$polarities" {
                    nor,index - nor,low - and,high - buf,high - inv,low {list high}
                    or,index - or,low - nand,high - buf,low - inv,high {list low}
                    default {list}
                }]
                if {$polarity eq "" || ($valid && [string match *index* $polarities])} {
                    continue
                }
                dict set flag_of $out [list $polarity $bits $valid]
                lappend next $out
                if {[llength $bits] == 10 && $valid && [loads_of $out] < 8} {
                    lappend candidates [list $out $polarity $gate]
                }
            }
        }
        set frontier $next
    }
    if {![llength $candidates]} {
        utl::error FLW 319 "ECO: camera $camera, no net of the base tells a valid column 0"
    }
    # A low flag needs no inverter, and the net with fewer loads comes first
    set candidates [lsort -command {apply {{a b} {
        set order [string compare [lindex $b 1] [lindex $a 1]]
        expr {$order != 0 ? $order : [loads_of [lindex $a 0]] - [loads_of [lindex $b 0]]}
    }}} $candidates]
    lassign [lindex $candidates 0] flag_net polarity flag_gate
    set flag_place($camera) [eco_center $flag_gate]
    if {$polarity eq "high"} {
        set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] "$prefix.first_valid_inverter"]
        lappend new_cells $inverter
        set first_valid_n [odb::dbNet_create $block "$prefix.first_valid_n"]
        eco_connect $inverter A $flag_net
        eco_connect $inverter Y $first_valid_n
        dict set port_nets first_valid_n $first_valid_n
    } else {
        dict set port_nets first_valid_n $flag_net
    }
    puts "ECO: camera $camera, a valid column 0 from [$flag_net getName] of [$flag_gate getName], $polarity at it,\
          [llength $candidates] candidates"


    set anchor [eco_center [register $unit.gap_mark]]

    # Take the enable of L's clock gates
    # Synthesis gated L's clock where it changes, at a store or at column 0,
    # with one enable for all bits.
    set x_update ""
    set x_gates {}
    for {set bit 0} {$bit < 21} {incr bit} {
        set gate [$block findInst [clock_root [register "$unit.last_x\[$bit\]"]]]
        if {[lsearch -exact $x_gates $gate] < 0} {
            lappend x_gates $gate
        }
        if {$gate eq "NULL" || [$gate findITerm GATE] eq "NULL"} {
            utl::error FLW 314 "ECO: the clock of $unit.last_x\[$bit\] comes through no clock gate"
        }
        set enable [[$gate findITerm GATE] getNet]
        if {$x_update ne "" && $enable ne $x_update} {
            utl::error FLW 315 "ECO: the bits of $unit.last_x have clock gates with different enables"
        }
        set x_update $enable
    }
    dict set port_nets x_update $x_update

    # Put the patch in front of L's data inputs, and its gate enable in front of L's clock gates
    for {set bit 0} {$bit < 21} {incr bit} {
        set name "$unit.last_x\[$bit\]"
        dict set port_nets "last_x\[$bit\]" [pin_net $name Q]
        dict set port_nets "last_x_next\[$bit\]" [pin_net $name D]
        set patched [odb::dbNet_create $block [eco_bit $prefix.patched_x_next $bit]]
        eco_move_loads [list [list [register $name] D]] $patched
        dict set port_nets "patched_x_next\[$bit\]" $patched
    }
    set x_gate [odb::dbNet_create $block "$prefix.x_gate"]
    eco_move_loads [lmap gate $x_gates {list $gate GATE}] $x_gate
    dict set port_nets x_gate $x_gate
    puts "ECO: camera $camera, L's data inputs and [llength $x_gates] clock gate enables moved to the patch"

    # Split the count from its functional loads
    # The count keeps its scan path, and the patch drives its old net with
    # the count that the stage sees.
    for {set bit 0} {$bit < 11} {incr bit} {
        set flop [register "$unit.entry_count\[$bit\]"]
        set old_net [[$flop findITerm Q] getNet]
        set raw_net [odb::dbNet_create $block [eco_bit $prefix.entry_count $bit]]
        eco_move_loads [eco_scan_loads $old_net] $raw_net
        eco_move_loads [list [list $flop Q]] $raw_net
        dict set port_nets "entry_count\[$bit\]" $raw_net
        dict set port_nets "stage_count\[$bit\]" $old_net
    }
    puts "ECO: camera $camera, count split from its functional loads"

    # Add the patch's registers, each after the register that it follows
    # Each joins the nearest clock leaf of its unit with room that the
    # camera's front clock gate drives with no other gate between. Synthesis
    # gated the clocks of L and the count, and those gates have no room, so
    # the patch's data inputs hold the new registers between columns instead.
    # Each register also joins its scan chain right behind the register that
    # it follows.
    set neighbours {}
    dict for {name inst} $registers {
        if {[string match $unit.* $name] || [string match $source.* $name]} {
            lappend neighbours $inst
        }
    }
    set leaves {}
    set left_out {}
    foreach inst $clocked {
        set leaf [[$inst findITerm CLK] getNet]
        set driver [eco_driver $leaf]
        if {$driver ne "" && [regexp {^sg13g2_buf_(2|4|8|16)$} [[[$driver getInst] getMaster] getName] -> drive]
            && [lsearch -exact -index 0 $leaves $leaf] < 0 && [clock_root $inst] eq "u_gate_front_$camera.u_cg"} {
            if {![dict exists $leaf_slack [$leaf getName]]} {
                utl::error FLW 318 "ECO: leaf [$leaf getName] has no slack in $leaf_slack_file"
            }
            lassign [dict get $leaf_slack [$leaf getName]] setup hold
            if {$setup < $least_setup || $hold < $least_hold} {
                if {[lsearch -exact $left_out $leaf] < 0} {
                    puts [format "ECO: leaf %s left out, setup %.3f ns and hold %.3f ns" [$leaf getName] $setup $hold]
                    lappend left_out $leaf
                }
                continue
            }
            lappend leaves [list $leaf [eco_center [$driver getInst]] [dict get {2 5 4 7 8 8 16 8} $drive]]
        }
    }
    puts "ECO: camera $camera, [llength $leaves] leaves of the front clock gate"

    # Add the patch's registers, each after the register that it follows
    # Each joins the nearest net with room of the camera's front clock tree
    # that feeds registers or clock gates, with no other gate between, and is
    # placed beside the net's buffer to keep its slew. A leaf takes up to 8
    # pins on a buffer of drive 8 or more, 7 on one of drive 4 and 5 on one of
    # drive 2. The registers that the late decision loads go beside the gap
    # mark register, on a leaf within 150 um, or 300 um where no leaf that
    # close has room and slack, and the held values of L on a leaf within
    # 500 um of their bit of L. Synthesis
    # gated the clocks of L and the count, and those gates have no room, so
    # the patch's data inputs hold the new registers between columns instead.
    # Each register also joins its scan chain right behind the register that
    # it follows.
    set following [list undo $unit.fill_bank]
    for {set bit 0} {$bit < 2} {incr bit} {
        lappend following "held_low\[$bit\]" "$unit.entry_count\[$bit\]"
    }
    for {set bit 0} {$bit < 21} {incr bit} {
        lappend following "held_x\[$bit\]" "$unit.last_x\[$bit\]"
    }
    foreach {register_name reference_name} $following {
        set reference [register $reference_name]
        set spot [eco_center $reference]
        set escaped [string map {[ \\[ ] \\]} $register_name]
        set flop [odb::dbInst_create $block [expr {$register_name eq "held_low\[0\]" ? $strong_flop_master : $flop_master}] \
                      "$unit.$escaped\$_DFF_P_"]
        lappend new_flops $flop
        if {[string match held_x* $register_name]} {
            set leaf [leaf_with_room $spot $leaves {500 800}]
        } else {
            set leaf [leaf_with_room [eco_center [register $unit.gap_mark]] $leaves {150 300}]
        }
        eco_connect $flop CLK $leaf
        set leaf_place($flop) [eco_center [[eco_driver $leaf] getInst]]
        eco_connect $flop SCE [scan_enable_net $spot $prefix $neighbours]
        lappend reset_pins [list $flop $spot $prefix]
        set reference_out [[$reference findITerm Q] getNet]
        set out [odb::dbNet_create $block "$unit.$escaped"]
        eco_connect $flop Q $out
        eco_move_loads [eco_scan_loads $reference_out] $out
        eco_connect $flop SCD $reference_out
        set data [odb::dbNet_create $block "$prefix.[regsub {(\\\[\d+\\\])?$} $escaped {_next\1}]"]
        eco_connect $flop D $data
        dict set port_nets $register_name $out
        dict set port_nets "[regsub {(\[\d+\])?$} $register_name {_next\1}]" $data
        puts "ECO: $unit.$register_name after $reference_name, leaf [[[$flop findITerm CLK] getNet] getName]"
    }

    # Note the patch's constants, which take tie nets later
    foreach cell $patch_cells {
        lassign $cell master name pins
        if {[string match sg13g2_tie* $master]} {
            lappend constants [list $master "$prefix.[lindex $pins 1]" $anchor $prefix]
        }
    }

    # Add the patch cells
    foreach cell $patch_cells {
        lassign $cell master name pins
        if {[string match sg13g2_tie* $master]} {
            continue
        }
        set inst [odb::dbInst_create $block [$db findMaster $master] "$prefix.$name"]
        lappend new_cells $inst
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

    # Share the buffers of the late select among the bits of L by place
    # Each buffer drives the multiplexers of seven bits that lie together, so
    # that its wires stay short. The buffers sit beside the NAND gate, which
    # then drives short wires alone.
    set points {}
    for {set bit 0} {$bit < 21} {incr bit} {
        lappend points $bit [eco_center [register "$unit.last_x\[$bit\]"]]
    }
    set sorted [lsort -integer -index 1 [lmap {bit point} $points {list $bit {*}$point}]]
    set centers [lmap index {0 10 20} {lrange [lindex $sorted $index] 1 2}]
    for {set round 0} {$round < 6} {incr round} {
        set groups [list {} {} {}]
        set choices {}
        foreach {bit point} $points {
            set ranked [lsort -integer -index 1 [lmap copy {0 1 2} {list $copy [distance $point [lindex $centers $copy]]}]]
            lappend choices [list $bit $point $ranked [expr {[lindex $ranked 1 1] - [lindex $ranked 0 1]}]]
        }
        foreach choice [lsort -integer -decreasing -index 3 $choices] {
            lassign $choice bit point ranked
            foreach option $ranked {
                set copy [lindex $option 0]
                if {[llength [lindex $groups $copy]] < 7} {
                    lset groups $copy [concat [lindex $groups $copy] [list [list $bit {*}$point]]]
                    break
                }
            }
        }
        set centers [lmap group $groups {
            list [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}] \
                 [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
        }]
    }
    foreach group $groups copy {0 1 2} {
        set select [$block findNet "$prefix.keep_buffered_$copy"]
        foreach entry $group {
            set mux [$block findNet [eco_bit $prefix.patched_x_next [lindex $entry 0]]]
            set mux [[eco_driver $mux] getInst]
            eco_connect $mux S $select
        }
    }

}
set added [concat $new_cells $new_flops]
puts "ECO: [llength $new_cells] patch cells and [llength $new_flops] flip-flops added"

# Settle the new cells where their nets pull them
# Each net pulls a cell towards the mean of its other pins, with the same
# weight for every net, so that the wide control nets do not draw the cells of
# all bits together. Clock, scan and reset pins do not pull, nor do the
# constant nets and MAX_GAP, which a setting register drives.
set signal_pins {A A0 A1 A2 A3 B B_N C D S S0 S1 X Y Q}
array unset place
foreach inst $added {
    set name [$inst getName]
    set place($inst) [eco_center [register [expr {[string match *_b.* $name] ? "u_buffer_b.gap_mark" : "u_buffer_a.gap_mark"}]]]
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $added {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getName] ni $signal_pins || [$net getSigType] ne "SIGNAL"
                || [regexp {max_gap|tie_|start_(high|low)} [$net getName]]} {
                continue
            }
            set net_x 0
            set net_y 0
            set pins 0
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                lassign [expr {[info exists place($other_inst)] ? $place($other_inst) : [eco_center $other_inst]}] x y
                incr net_x $x
                incr net_y $y
                incr pins
            }
            if {$pins} {
                set sum_x [expr {$sum_x + double($net_x) / $pins}]
                set sum_y [expr {$sum_y + double($net_y) / $pins}]
                incr count
            }
        }
        if {$count} {
            set place($inst) [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
        }
    }
}

# Take free spares for new cells within 150 um of where they settled
# A cell that judges or follows the late discard decision always stays new.
# A buffer may take a stronger spare buffer.
foreach inst $added {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[late_cell $inst] || [string match sg13g2_sdf* $master] || [string match sg13g2_tie* $master]
        || [string match *.first_valid_inverter $name]} {
        continue
    }
    set kinds [expr {$master eq "sg13g2_buf_2" ? {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} : [list $master]}]
    set reach [expr {150 * $dbu}]
    set best ""
    foreach kind $kinds {
        foreach spare [expr {[dict exists $free_spares $kind] ? [dict get $free_spares $kind] : {}}] {
            set gap [distance $place($inst) [eco_center $spare]]
            if {$gap < $reach && [lsearch -exact $spares_used $spare] < 0 && ($best eq "" || $gap < [lindex $best 0])} {
                set best [list $gap $spare]
            }
        }
    }
    if {$best eq ""} {
        continue
    }
    set spare [lindex $best 1]
    set kept [$spare isDoNotTouch]
    $spare setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin [[$iterm getMTerm] getName]
            set net_kept [$net isDoNotTouch]
            $net setDoNotTouch 0
            $iterm disconnect
            $net setDoNotTouch $net_kept
            eco_connect $spare $pin $net
        }
    }
    $spare setDoNotTouch $kept
    lappend spares_used $spare
    set added [lsearch -all -inline -not -exact $added $inst]
    set new_cells [lsearch -all -inline -not -exact $new_cells $inst]
    odb::dbInst_destroy $inst
}

# Find where each camera's comparator goes
foreach camera {a b} {
    set sum_x 0
    set sum_y 0
    foreach bit {16 17 18 19 20 21 22 23 24 25 26 48 49 50 51 52 53 54 55 56 57 58} {
        lassign [eco_center [register "u_buffer_$camera.write_data\[$bit\]"]] x y
        incr sum_x $x
        incr sum_y $y
    }
    set compare_place($camera) [list [expr {$sum_x / 22}] [expr {$sum_y / 22}]]
}

# Gather the cells by where their signals come from
# The cells that judge and follow the late decision, and the registers that
# they load, go beside their camera's gap mark register, whose data input
# brings the decision, and the multiplexer of each bit of L beside that bit.
# The comparator and the buffers of its select go together amid the
# registers of the rises, the inverter of a valid column 0, where one is
# needed, beside the base gate that it reads, and the held values of L, with the multiplexers that load them,
# beside their clock leaf's buffer.
foreach inst $added {
    set name [$inst getName]
    set camera [expr {[string match *_b.* $name] ? "b" : "a"}]
    if {[regexp {held_x\\\[} $name]} {
        set place($inst) $leaf_place($inst)
    } elseif {[string match *.hold_* $name]} {
        regexp {held_x_next\\\[(\d+)} [[[$inst findITerm X] getNet] getName] -> bit
        set place($inst) $leaf_place([$block findInst "u_buffer_$camera.held_x\\\[$bit\\\]\$_DFF_P_"])
    } elseif {[string match *.compare_* $name] || ([string match *.buffer_* $name]
                                                    && [string match *held_low_0_buffered* [[[$inst findITerm X] getNet] getName]])} {
        set place($inst) $compare_place($camera)
    } elseif {[late_cell $inst] && [$inst findITerm X] ne "NULL"
              && [regexp {patched_x_next\\\[(\d+)} [[[$inst findITerm X] getNet] getName] -> bit]} {
        set place($inst) [eco_center [register "u_buffer_$camera.last_x\[$bit\]"]]
    } elseif {[late_cell $inst]} {
        set place($inst) [eco_center [register u_buffer_$camera.gap_mark]]
    } elseif {[string match *.first_valid_inverter $name]} {
        set place($inst) $flag_place($camera)
    }
}

# Drive the patch's MAX_GAP loads through spare buffers
# The setting registers sit far from both write stages, so each bit's patch
# loads move behind the free spare buffer nearest to its register, or a new
# buffer there when none is free.
for {set bit 0} {$bit < 12} {incr bit} {
    set setting [register "u_register_bank.max_gap\[$bit\]"]
    set net [[$setting findITerm Q] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[lsearch -exact $added $inst] >= 0 || [lsearch -exact $spares_used $inst] >= 0} {
            lappend loads [list $inst [[$iterm getMTerm] getName]]
        }
    }
    set best ""
    foreach kind {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_2} {
        foreach spare [expr {[dict exists $free_spares $kind] ? [dict get $free_spares $kind] : {}}] {
            set gap [distance [eco_center $setting] [eco_center $spare]]
            if {[lsearch -exact $spares_used $spare] < 0 && ($best eq "" || $gap < [lindex $best 0])} {
                set best [list $gap $spare]
            }
        }
    }
    set driven [odb::dbNet_create $block "u_eco_outlier.max_gap_$bit"]
    if {$best ne "" && [lindex $best 0] < 400 * $dbu} {
        set buffer [lindex $best 1]
        lappend spares_used $buffer
    } else {
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] "u_eco_outlier.max_gap_buffer_$bit"]
        lappend added $buffer
        set place($buffer) [eco_center $setting]
    }
    set kept [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    eco_connect $buffer A $net
    eco_connect $buffer X $driven
    $buffer setDoNotTouch $kept
    eco_move_loads $loads $driven
}

# Tie the new registers' reset pins and the patch's constants
index_ties
foreach request $reset_pins {
    lassign $request flop spot prefix
    eco_connect $flop RESET_B [tie_net sg13g2_tiehi $spot 1 $prefix]
}
foreach constant $constants {
    lassign $constant master net_name spot prefix
    set placeholder [$block findNet $net_name]
    set loads [lmap iterm [$placeholder getITerms] {list [$iterm getInst] [[$iterm getMTerm] getName]}]
    eco_move_loads $loads [tie_net $master $spot [llength $loads] $prefix]
    set touched_nets [lsearch -all -inline -not -exact $touched_nets $placeholder]
    odb::dbNet_destroy $placeholder
}
foreach inst $new_cells {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [lsearch -exact $added $inst] < 0} {
        lappend added $inst
        set place($inst) [eco_center $inst]
    }
}
puts "ECO: [llength $spares_used] spares used, [llength $added] cells added"

# Place the new cells in free sites
# The fill comes out and the base cells are held in place. The cells after
# the late discard decision, and the registers that they load, go first, so
# that they take the free sites nearest to where they settled, and the rest
# follow. Fill then goes back around the new cells.
remove_fillers
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}

# Map the free gaps of the rows in bins of 40 um
# A gap counts in the bin where it starts.
set bin [expr {40 * $dbu}]
array unset free_gaps
array unset row_cells
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax]]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set x [$box xMin]
    set cells [expr {[info exists row_cells($y)] ? [lsort -integer -index 0 $row_cells($y)] : {}}]
    lappend cells [list [$box xMax] [$box xMax]]
    foreach cell $cells {
        lassign $cell left right
        if {$left > $x} {
            lappend free_gaps([expr {$x / $bin}],[expr {$y / $bin}]) [expr {$left - $x}]
        }
        set x [expr {max($x, $right)}]
    }
}

# Steer each cell to the nearest bin with a gap that fits it
# The cell takes the gap, so that the legalizer finds room near the bin. The
# late cells choose first.
set order {}
foreach inst $added {
    if {[late_cell $inst]} {
        lappend order $inst
    }
}
foreach inst $added {
    if {![late_cell $inst]} {
        lappend order $inst
    }
}
foreach inst $order {
    lassign $place($inst) x y
    set width [[$inst getMaster] getWidth]
    set home_x [expr {$x / $bin}]
    set home_y [expr {$y / $bin}]
    set best ""
    for {set ring 0} {$ring < 12 && $best eq ""} {incr ring} {
        for {set bin_x [expr {$home_x - $ring}]} {$bin_x <= $home_x + $ring} {incr bin_x} {
            for {set bin_y [expr {$home_y - $ring}]} {$bin_y <= $home_y + $ring} {incr bin_y} {
                set key "$bin_x,$bin_y"
                if {max(abs($bin_x - $home_x), abs($bin_y - $home_y)) != $ring || ![info exists free_gaps($key)]} {
                    continue
                }
                set fit [lsearch -integer -sorted -bisect [lsort -integer $free_gaps($key)] [expr {$width - 1}]]
                set gaps [lsort -integer $free_gaps($key)]
                set index [expr {$fit + 1}]
                if {$index >= [llength $gaps]} {
                    continue
                }
                set gap [expr {abs($bin_x - $home_x) + abs($bin_y - $home_y)}]
                if {$best eq "" || $gap < [lindex $best 0]} {
                    set best [list $gap $key $bin_x $bin_y $index]
                }
            }
        }
    }
    if {$best ne ""} {
        lassign $best gap key bin_x bin_y index
        set gaps [lsort -integer $free_gaps($key)]
        set free_gaps($key) [lreplace $gaps $index $index [expr {[lindex $gaps $index] - $width}]]
        set place($inst) [list [expr {$bin_x * $bin + $bin / 2}] [expr {$bin_y * $bin + $bin / 2}]]
    }
}

foreach group {late rest} {
    foreach inst $added {
        if {[late_cell $inst] != ($group eq "late")} {
            continue
        }
        lassign $place($inst) x y
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    foreach inst $added {
        if {[late_cell $inst] == ($group eq "late")} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
set moved 0
foreach inst $added {
    lassign [eco_center $inst] x y
    lassign $place($inst) want_x want_y
    set moved [expr {max($moved, abs($x - $want_x) + abs($y - $want_y))}]
}
puts [format "ECO: new cells placed, the farthest %.1f um from where it settled" [expr {double($moved) / $dbu}]]

# Hold every touched net to the fanout limit of eight
set over 0
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            eco_touch $net
        }
    }
}
foreach net $touched_nets {
    if {[$net getSigType] eq "SIGNAL" && [loads_of $net] > 8} {
        puts "ECO: [$net getName] has [loads_of $net] loads, over the limit of 8"
        incr over
    }
}
if {$over} {
    utl::error FLW 313 "ECO: $over nets over the fanout limit"
}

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
check_placement -verbose

# Keep each new instance's name apart from every net's
# A netlist may not give a cell and a wire one name, and sign-off's reader
# refused layouts outlier-3 and outlier-4 for it.
set clashes {}
foreach inst [concat $new_cells $new_flops $added] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        lappend clashes [$inst getName]
    }
}
if {[llength $clashes]} {
    utl::error FLW 322 "ECO: [llength [lsort -unique $clashes]] new instances share their names with nets, such as [lindex $clashes 0]"
}

# Trace every scan chain
eco_trace_chains

write_db $out_dir/6_0_patch.odb
puts "ECO: done, [llength $added] cells added, [llength $touched_nets] nets routed again"
