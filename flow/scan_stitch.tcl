# Scan chain stitch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 7
set register_chain 7
set first_stage_pattern $::env(SCAN_FIRST_STAGE_PATTERN)

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc scan_clock_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [scan_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
        set iterm [$inst findITerm $input]
        if {$iterm eq "NULL"} {
            return ""
        }
        set net [$iterm getNet]
    }
    return ""
}

proc scan_place_near {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Add the spare cells, whose flip-flops join the chains
source [file join [file dirname [info script]] spares.tcl]

# Sort the flip-flops by clock
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdf(rbpq_[12]|bbp_1)$} [[$inst getMaster] getName]]} {
        continue
    }
    set clock [scan_clock_port [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    set entry [list $inst $x $y]
    switch -- $clock {
        clk { lappend core_flops $entry }
        reg_clk { lappend register_flops $entry }
        default { utl::error FLW 111 "flip-flop [$inst getName] has no clock from clk or reg_clk" }
    }
}
puts "scan: [llength $core_flops] flip-flops on clk, [llength $register_flops] on reg_clk"

# Cut the core flip-flops into upright stripes of equal count
# Each chain runs up the west half of its stripe and back down the east
# half, so that it starts and ends near the scan pins on the south edge.
set chains {}
set by_x [lsort -integer -index 1 $core_flops]
set count [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set stripe [lrange $by_x [expr {$chain * $count / $core_chains}] [expr {($chain + 1) * $count / $core_chains - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set up [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    lappend chains [concat $up $down]
}
set register_order [lsort -integer -index 1 $register_flops]
set half [expr {[llength $register_order] / 2}]
lappend chains [concat [lsort -integer -index 2 [lrange $register_order 0 [expr {$half - 1}]]] \
                    [lsort -integer -decreasing -index 2 [lrange $register_order $half end]]]

# Keep a synchronizer's first stage off the end of a chain
# Its output would reach scan_out, which no case analysis cuts, and the
# crossing check then finds a second reader of that stage.
set ordered {}
foreach chain $chains {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![regexp -- $first_stage_pattern [[lindex $chain $index 0] getName]]} {
            break
        }
    }
    if {$index < 0} {
        utl::error FLW 112 "a scan chain holds only synchronizer first stages"
    }
    if {$index != $last} {
        set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
    }
    lappend ordered $chain
}

# Wire each chain from scan_in to scan_out
# The port buffers are kept from later repair, which would take them out
# where timing allows, and every port needs one.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
for {set chain 0} {$chain < [llength $ordered]} {incr chain} {
    set flops [lindex $ordered $chain]

    # Buffer scan_in to the head
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set head_net [odb::dbNet_create $block "scan_chain${chain}_head"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_chain${chain}_in_buffer"]
    [$buffer findITerm A] connect [$in_port getNet]
    [$buffer findITerm X] connect $head_net
    $buffer setDoNotTouch 1
    lassign [lindex $flops 0] head_inst x y
    scan_place_near $buffer $x $y

    # Link each flip-flop to the one before
    set previous $head_net
    foreach entry $flops {
        set inst [lindex $entry 0]
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # Drive scan_out from the tail instead of its tie cell
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [scan_driver $out_net]
    while {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set stage_input [[$driver getInst] findITerm A]
        set driver [scan_driver [$stage_input getNet]]
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} {
        utl::error FLW 113 "scan_out\[$chain\] is not tied low before stitching"
    }
    set tie [$driver getInst]
    set tie_net [$driver getNet]
    if {[info exists stage_input]} {
        $stage_input disconnect
        $stage_input connect $previous
        unset stage_input
    } else {
        $driver disconnect
        set buffer [odb::dbInst_create $block $buffer_master "scan_chain${chain}_out_buffer"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $tie_net
        $buffer setDoNotTouch 1
        lassign [lindex $flops end] tail_inst x y
        scan_place_near $buffer $x $y
    }
    if {[[$tie findITerm L_LO] getNet] eq "NULL"} {
        odb::dbInst_destroy $tie
    } elseif {[llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    set tail [lindex $flops end 0]
    puts "scan: chain $chain holds [llength $flops] flip-flops, from [[lindex $flops 0 0] getName] to [$tail getName]"
}

# Join the new buffers to the supplies
global_connect

# Build the scan enable and test mode trees
source [file join [file dirname [info script]] scan_enable_tree.tcl]

# Share the reset ties of the flip-flops
source [file join [file dirname [info script]] share_reset_ties.tcl]

# Put the port buffers at their ports
source [file join [file dirname [info script]] port_buffers.tcl]
