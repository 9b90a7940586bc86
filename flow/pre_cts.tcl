# Before the clock tree

# Take the SRAM clock pins off the clock nets
# The tree builder would give the SRAMs a tree of their own with an arrival
# unrelated to their registers. Built without them, the register tree is
# balanced, and after it each SRAM is hung on the tree at a point that
# clocks it about 0.5 ns ahead of the registers beside it.
set block [ord::get_db_block]
set ::sram_clock_roots {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm A_CLK]
    set root [$clock_pin getNet]
    if {$root eq "NULL"} {
        utl::error FLW 121 "SRAM [$inst getName] has no clock"
    }
    dict set ::sram_clock_roots [$inst getName] [$root getName]
    $clock_pin disconnect
    $clock_pin connect [odb::dbNet_create $block "[$inst getName]_clock"]
}
puts "sram clock: took [dict size $::sram_clock_roots] SRAM clock pins off the tree"

# Put a clock buffer behind each gate that would drive several cells
# A gate has drive strength 1, so it drives four flip-flops at most or one
# buffer. The tree builder cuts a gate's flip-flops into clusters no wider
# than CTS_CLUSTER_DIAMETER and drives each cluster from the gate, and in the
# first layouts it split gates whose flip-flops spanned 59 um or more. Root
# gates, and leaf gates whose flip-flops span over four fifths of the
# diameter, get a buffer beside them now, and the tree is built from it. The
# buffer is kept from the builder, which would copy it or move it away from
# the gate. A root gate's buffer also drives the taps of its memories'
# clocks (flow/post_cts.tcl), and three of them took a drive-4 buffer's
# output to 151 ps at the slow corner, so root gates get drive 8, or the
# drive that ROOT_GATE_BUFFER names.
proc buffer_gate {gate {master sg13g2_buf_4}} {
    set block [ord::get_db_block]
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    set name [string map {$ ""} [$gate getName]]
    set gated [odb::dbNet_create $block "${name}_gated"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${name}_gated_buffer"]
    $output disconnect
    $output connect $gated
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells [$buffer getName]]
}

proc gate_loads {gate} {
    # Cells on the gate's output, flip-flops among them, and their span in um
    set xs {}
    set ys {}
    set flops 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
            incr flops
        }
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) /
                    double([[ord::get_db_block] getDbUnitsPerMicron])}]
    list [llength $xs] $flops $span
}

# Bring each leaf gate to its flip-flops
# Placement can leave a gate by the logic of its enable, on the far side of
# a memory from its flip-flops. One gate of camera B's write data sat 330 um
# from them, and the tree's wire across took 191 ps at the slow corner. A
# gate over 150 um from the centre of its flip-flops moves to that centre,
# and the repair after the tree mends its enable path.
proc gate_centre {gate} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

set dbu [$block getDbUnitsPerMicron]
set moved_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    lassign [gate_loads $inst] loads flops span
    if {$flops < $loads} {
        continue
    }
    lassign [gate_centre $inst] centre_x centre_y
    lassign [$inst getLocation] x y
    if {abs($centre_x - $x) + abs($centre_y - $y) > 150 * $dbu} {
        $inst setLocation $centre_x $centre_y
        incr moved_gates
    }
}
puts "gate moves: $moved_gates leaf gates moved to their flip-flops"

set cluster_span [expr {0.8 * $::env(CTS_CLUSTER_DIAMETER)}]
set root_buffer sg13g2_buf_8
if {[info exists ::env(ROOT_GATE_BUFFER)] && $::env(ROOT_GATE_BUFFER) ne ""} {
    set root_buffer $::env(ROOT_GATE_BUFFER)
}
set root_gates 0
set leaf_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    lassign [gate_loads $inst] loads flops span
    if {$flops < $loads} {
        incr root_gates
        buffer_gate $inst $root_buffer
    } elseif {$loads > 4 || $span > $cluster_span} {
        incr leaf_gates
        buffer_gate $inst
    }
}
global_connect
detailed_placement
puts "gate buffers: $root_gates root gates, $leaf_gates leaf gates with over four flip-flops or flip-flops over $cluster_span um apart"

# Build the tree to a sharper edge than the constraints ask
# Routed clock nets between tree cells came out up to 1.32 times as slow as
# the placement estimate that the builder sizes by, so it aims at
# CTS_CLOCK_SLEW here. The constraints are read again after the tree.
set_max_transition $::env(CTS_CLOCK_SLEW) -clock_path [all_clocks]
