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

source $::env(PFU_ROOT)/flow/eco/eco_lib.tcl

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
    eco_move_loads [eco_scan_loads $old_net] $raw_net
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

# Find the free spares
# A spare is free while every input sits on a tie net. A spare flip-flop is
# judged by its data input alone, since its clock, scan and reset pins are
# wired in the base. The general pool serves too, where it is nearer.
proc eco_tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [eco_driver $net]
    return [expr {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

set free_spares [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *_tie_* $name]} {
        continue
    }
    set master [[$inst getMaster] getName]
    set free 1
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || ([string match sg13g2_sdf* $master] && $pin ne "D")} {
            continue
        }
        if {![eco_tied $iterm]} {
            set free 0
        }
    }
    if {$free} {
        dict lappend free_spares $master $inst
    }
}
puts "ECO: [tcl::mathop::+ 0 {*}[lmap {master insts} $free_spares {llength $insts}]] free spares"

# List the bound registers beside the patch cells
# Each takes a spare flip-flop of the pool, which already sits on a leaf of
# clk and on a chain. Its output net stays the chain link and becomes the
# bound, and the reset value comes from the patch's synchronous reset.
set anchor [eco_center [eco_inst "u_estimator.history_x\[0\]\[0\]\$_SDFFE_PP0P_"]]
set bound_master sg13g2_sdfrbpq_2
set mapped_cells {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend mapped_cells [list $bound_master "bound_$bit" [list D "step_bound_next\[$bit\]" Q "step_bound\[$bit\]"]]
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
set reset_net [eco_reset_net $anchor $reset_loads]
dict set port_nets rst $reset_net
puts "ECO: core reset taken from [$reset_net getName] for $reset_loads pins"

# Map the patch onto free spares by place
# Each cell first settles at the mean of what it connects to, with base
# pins fixed, and takes the nearest free spare of its type in a greedy
# match. Swaps between cells of a type, or with a free spare, are then
# kept while they shorten the patch's nets.
foreach cell $patch_cells {
    lassign $cell master name pins
    lappend mapped_cells [list $master "cell[string trim $name _]" $pins]
}
set cell_count [llength $mapped_cells]
array unset net_cells
array unset net_fixed
for {set index 0} {$index < $cell_count} {incr index} {
    lassign [lindex $mapped_cells $index] master name pins
    if {![dict exists $free_spares $master] || [llength [dict get $free_spares $master]] == 0} {
        utl::error FLW 306 "ECO: no free spare of type $master for $name"
    }
    foreach {pin net_name} $pins {
        lappend net_cells($net_name) $index
        if {![info exists net_fixed($net_name)]} {
            set net_fixed($net_name) {}
            if {[dict exists $port_nets $net_name]} {
                foreach iterm [[dict get $port_nets $net_name] getITerms] {
                    lappend net_fixed($net_name) [eco_center [$iterm getInst]]
                }
            }
        }
    }
}
set patch_nets [array names net_cells]

# Weight the clamp's nets
# The clamp lies between the X step register and the correction adder, on
# the path that holds the reserve, so its nets count three times.
array unset net_weight
foreach net_name $patch_nets {
    set net_weight($net_name) 1
}
set cone {}
for {set bit 0} {$bit < 12} {incr bit} {
    lappend cone "bounded_x\[$bit\]"
}
while {[llength $cone]} {
    set net_name [lindex $cone 0]
    set cone [lrange $cone 1 end]
    if {![info exists net_cells($net_name)] || $net_weight($net_name) == 3} {
        continue
    }
    set net_weight($net_name) 3
    foreach index $net_cells($net_name) {
        set pins [lindex $mapped_cells $index 2]
        set drives 0
        foreach {pin output} $pins {
            if {$pin in {X Y} && $output eq $net_name} {
                set drives 1
            }
        }
        if {!$drives} {
            continue
        }
        foreach {pin input} $pins {
            if {$pin ni {X Y Q}} {
                lappend cone $input
            }
        }
    }
}
puts "ECO: [llength [lmap net_name $patch_nets {expr {$net_weight($net_name) == 3 ? $net_name : [continue]}}]] clamp nets weighted"

proc eco_net_length {net_name} {
    set xs {}
    set ys {}
    foreach point $::net_fixed($net_name) {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    foreach index $::net_cells($net_name) {
        lassign $::cell_place($index) x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} {
        return 0
    }
    return [expr {$::net_weight($net_name) * ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

proc eco_cell_length {indices} {
    set nets {}
    foreach index $indices {
        foreach {pin net_name} [lindex $::mapped_cells $index 2] {
            if {[lsearch -exact $nets $net_name] < 0} {
                lappend nets $net_name
            }
        }
    }
    set length 0
    foreach net_name $nets {
        incr length [eco_net_length $net_name]
    }
    return $length
}

# Settle the cells at the mean of their pins
for {set index 0} {$index < $cell_count} {incr index} {
    set cell_place($index) $anchor
}
for {set round 0} {$round < 30} {incr round} {
    for {set index 0} {$index < $cell_count} {incr index} {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach {pin net_name} [lindex $mapped_cells $index 2] {
            foreach point $net_fixed($net_name) {
                incr sum_x [lindex $point 0]
                incr sum_y [lindex $point 1]
                incr count
            }
            foreach other $net_cells($net_name) {
                if {$other != $index} {
                    incr sum_x [lindex $cell_place($other) 0]
                    incr sum_y [lindex $cell_place($other) 1]
                    incr count
                }
            }
        }
        if {$count} {
            set cell_place($index) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}

# Match each type's cells to its nearest spares
set spare_of {}
set free_of [dict create]
foreach master [lsort -unique [lmap cell $mapped_cells {lindex $cell 0}]] {
    set pairs {}
    set cells [lsearch -all -exact -index 0 $mapped_cells $master]
    if {[llength $cells] > [llength [dict get $free_spares $master]]} {
        utl::error FLW 307 "ECO: [llength $cells] cells of type $master, [llength [dict get $free_spares $master]] free spares"
    }
    foreach index $cells {
        lassign $cell_place($index) x y
        foreach spare [dict get $free_spares $master] {
            lassign [eco_center $spare] spare_x spare_y
            lappend pairs [list [expr {abs($spare_x - $x) + abs($spare_y - $y)}] $index $spare]
        }
    }
    set taken {}
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair distance index spare
        if {[dict exists $spare_of $index] || [lsearch -exact $taken $spare] >= 0} {
            continue
        }
        dict set spare_of $index $spare
        lappend taken $spare
    }
    dict set free_of $master [lmap spare [dict get $free_spares $master] {
        expr {[lsearch -exact $taken $spare] < 0 ? $spare : [continue]}
    }]
}
dict for {index spare} $spare_of {
    set cell_place($index) [eco_center $spare]
}
set start_length 0
foreach net_name $patch_nets {
    incr start_length [eco_net_length $net_name]
}

# Swap while the nets get shorter
for {set pass 0} {$pass < 6} {incr pass} {
    set swaps 0
    for {set index 0} {$index < $cell_count} {incr index} {
        set master [lindex $mapped_cells $index 0]
        set best_gain 0
        set best ""
        set before_place $cell_place($index)
        foreach other [concat [lsearch -all -exact -index 0 $mapped_cells $master] [dict get $free_of $master]] {
            if {$other eq $index} {
                continue
            }
            if {[string is integer -strict $other]} {
                set group [list $index $other]
                set before [eco_cell_length $group]
                set cell_place($index) $cell_place($other)
                set cell_place($other) $before_place
                set gain [expr {$before - [eco_cell_length $group]}]
                set cell_place($other) $cell_place($index)
                set cell_place($index) $before_place
            } else {
                set before [eco_cell_length $index]
                set cell_place($index) [eco_center $other]
                set gain [expr {$before - [eco_cell_length $index]}]
                set cell_place($index) $before_place
            }
            if {$gain > $best_gain} {
                set best_gain $gain
                set best $other
            }
        }
        if {$best eq ""} {
            continue
        }
        set spare [dict get $spare_of $index]
        if {[string is integer -strict $best]} {
            dict set spare_of $index [dict get $spare_of $best]
            dict set spare_of $best $spare
            set cell_place($index) $cell_place($best)
            set cell_place($best) $before_place
        } else {
            dict set spare_of $index $best
            dict set free_of $master [lreplace [dict get $free_of $master] \
                [lsearch -exact [dict get $free_of $master] $best] [lsearch -exact [dict get $free_of $master] $best] $spare]
            set cell_place($index) [eco_center $best]
        }
        incr swaps
    }
    if {$swaps == 0} {
        break
    }
}
set end_length 0
foreach net_name $patch_nets {
    incr end_length [eco_net_length $net_name]
}
puts [format "ECO: %d cells mapped to spares, weighted patch nets %.0f um after matching, %.0f um after swaps" \
          $cell_count [expr {double($start_length) / $dbu}] [expr {double($end_length) / $dbu}]]

# Wire the bound registers
# The data input leaves its tie, and the output net, the chain link, now
# also carries the bound.
for {set bit 0} {$bit < 8} {incr bit} {
    set flop [dict get $spare_of $bit]
    set d_net [odb::dbNet_create $block [eco_bit $prefix.step_bound_next $bit]]
    set kept [$flop isDoNotTouch]
    $flop setDoNotTouch 0
    eco_connect $flop D $d_net
    $flop setDoNotTouch $kept
    dict set port_nets "step_bound\[$bit\]" [[$flop findITerm Q] getNet]
    dict set port_nets "step_bound_next\[$bit\]" $d_net
    puts "ECO: step_bound\[$bit\] on [$flop getName], leaf [[[$flop findITerm CLK] getNet] getName]"
}

# Wire the patch cells into their spares
set used_spares [dict values $spare_of]
for {set index 8} {$index < $cell_count} {incr index} {
    set spare [dict get $spare_of $index]
    set kept [$spare isDoNotTouch]
    $spare setDoNotTouch 0
    foreach {pin net_name} [lindex $mapped_cells $index 2] {
        if {[dict exists $port_nets $net_name]} {
            set net [dict get $port_nets $net_name]
        } else {
            set net [$block findNet "$prefix.$net_name"]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "$prefix.$net_name"]
            }
        }
        eco_connect $spare $pin $net
    }
    $spare setDoNotTouch $kept
}
puts "ECO: [llength $used_spares] spares used, [llength $touched_nets] nets touched"

# Split nets over the fanout limit of eight with spare buffers
# A bound register also drives its chain link, and the patch adds loads to
# base nets. The loads farthest from the driver move behind the nearest free
# spare buffer, and a chain link stays on its net.
set free_buffers {}
foreach master {sg13g2_buf_4 sg13g2_buf_2} {
    set pool [expr {[dict exists $free_of $master] ? [dict get $free_of $master] : [dict get $free_spares $master]}]
    lappend free_buffers {*}$pool
}
set split_nets 0
foreach net $touched_nets {
    set driver [eco_driver $net]
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver && ![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    set over [expr {[llength $loads] + [llength [$net getBTerms]] - 8}]
    if {$driver eq "" || $over <= 0 || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    lassign [eco_center [$driver getInst]] driver_x driver_y
    set movable {}
    foreach iterm $loads {
        if {[[$iterm getMTerm] getName] ne "SCD"} {
            lassign [eco_center [$iterm getInst]] x y
            lappend movable [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
        }
    }
    set moved [lrange [lsort -integer -decreasing -index 0 $movable] 0 $over]
    set sum_x 0
    set sum_y 0
    foreach entry $moved {
        incr sum_x [lindex $entry 2]
        incr sum_y [lindex $entry 3]
    }
    set x [expr {$sum_x / [llength $moved]}]
    set y [expr {$sum_y / [llength $moved]}]
    set best ""
    foreach buffer $free_buffers {
        lassign [eco_center $buffer] buffer_x buffer_y
        set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $buffer]
        }
    }
    if {$best eq ""} {
        utl::error FLW 308 "ECO: no free spare buffer for [$net getName], [expr {$over + 8}] loads"
    }
    set buffer [lindex $best 1]
    set free_buffers [lsearch -all -inline -not -exact $free_buffers $buffer]
    set split [odb::dbNet_create $block "[$net getName]_split"]
    set kept [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    eco_connect $buffer A $net
    eco_connect $buffer X $split
    $buffer setDoNotTouch $kept
    foreach entry $moved {
        set iterm [lindex $entry 1]
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        eco_connect $inst [[$iterm getMTerm] getName] $split
        $inst setDoNotTouch $kept
    }
    lappend used_spares $buffer
    incr split_nets
    puts "ECO: [$net getName] split, [llength $moved] loads behind [$buffer getName]"
}
puts "ECO: $split_nets nets split for the fanout limit"

# Route the touched nets again
# Their old wires are taken off, and the global router plans them alone
# around the base wiring. No cell is added or moved.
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

# Trace every scan chain
eco_trace_chains

write_db $out_dir/6_0_patch.odb
puts "ECO: done, [llength $used_spares] spares used, [llength $touched_nets] nets routed again"
