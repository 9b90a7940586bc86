# Port buffers to their ports

# The flow buffers every port before global placement, which then puts each
# port buffer anywhere on the line from its port to its logic. In release
# 1.6, 47 ports of the 117.5 MHz base reached their buffer over more than
# 200 um of wire (scan_in[0] over 636 um and 0.29 pF, reg_wdata[31] of the
# 125 MHz grade over 478 um). A chip's driver then sees that wire, and the
# block's timing views, which hold one capacitance for the pin, read the
# input paths up to 53.5 ps optimistic behind a strong driver. Each port
# buffer now stands at its port, and the repair after placement buffers
# the wire inside the block from it. Only the 125 MHz grade sets
# PORT_BUFFERS_AT_PORTS so far: on the 117.5 MHz base (run ports-base-1) the
# move took the routed setup slack from 0.450 to 0.369 ns, under the level at
# which the area recovery after routing starts.
#
# A port buffer is the only cell but antenna diodes on a port's net. The
# clock ports are left to the clock tree, and scan_en and test_mode to the
# roots of their own trees (flow/scan_enable_tree.tcl).
if {![info exists ::env(PORT_BUFFERS_AT_PORTS)] || $::env(PORT_BUFFERS_AT_PORTS) ne "1"} {
    puts "port buffers: left where placement put them"
    return
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tree_ports {clk reg_clk scan_en test_mode}
set moved 0
set far 0
foreach bterm [$block getBTerms] {
    if {[lsearch -exact $tree_ports [$bterm getName]] >= 0} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set cells {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master getName] ne "sg13g2_antennanp"} {
            lappend cells [$iterm getInst]
        }
    }
    if {[llength $cells] != 1 || [llength [$net getBTerms]] != 1} {
        continue
    }
    set inst [lindex $cells 0]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
    }
    set pin_box [$bterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    lassign [$inst getLocation] old_x old_y
    if {abs($old_x - $x) + abs($old_y - $y) > 200 * $dbu} {
        incr far
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
}
puts "port buffers: $moved buffers put at their ports, $far of them from over 200 um away"
