# Scan enable and test mode trees

# Size the tree
# A buffer of drive strength N is given at most N x 0.045 pF, which is about
# 0.3 ns of slew at the slow corner. Wires are estimated at 1.5 times the
# half-perimeter of a cluster and 0.173 fF/um, the signal wire of the
# platform's RC settings.
set ::tree_fanout 8
set ::tree_load_per_drive 0.045
set ::tree_wire_factor 1.5
set ::tree_wire_cap 0.000173
set ::tree_pin_caps {}
set ::tree_nets {}

proc tree_sink {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tree_pin_cap {iterm} {
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $::tree_pin_caps $key]} {
        set lib_pins [get_lib_pins -quiet */$key]
        if {![llength $lib_pins]} {
            utl::error FLW 133 "no Liberty pin for $key"
        }
        set cap 0.0
        foreach lib_pin $lib_pins {
            set cap [expr {max($cap, [get_property $lib_pin capacitance])}]
        }
        dict set ::tree_pin_caps $key $cap
    }
    return [dict get $::tree_pin_caps $key]
}

# Pick the smallest cell that drives the load
proc tree_master {family load} {
    foreach drive {1 2 4 8 16} {
        if {$load <= $drive * $::tree_load_per_drive} {
            break
        }
    }
    return [[ord::get_db] findMaster sg13g2_${family}_$drive]
}

# Drive a cluster from a new cell at its centroid or at a given place
proc tree_drive {net name family cluster {location {}}} {
    set block [ord::get_db_block]
    set xs [lmap sink $cluster {lindex $sink 1}]
    set ys [lmap sink $cluster {lindex $sink 2}]
    if {$location eq ""} {
        set location [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                          [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
    lassign $location x y
    lappend xs $x
    lappend ys $y
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set load [expr {$::tree_wire_factor * $::tree_wire_cap * $span / [$block getDbUnitsPerMicron]}]
    foreach sink $cluster {
        set load [expr {$load + [tree_pin_cap [lindex $sink 0]]}]
    }

    set output_net [odb::dbNet_create $block ${name}_out]
    set cell [odb::dbInst_create $block [tree_master $family $load] $name]
    foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $output_net
    }
    [$cell findITerm [expr {$family eq "inv" ? "Y" : "X"}]] connect $output_net
    [$cell findITerm A] connect $net
    set master [$cell getMaster]
    $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $cell setPlacementStatus PLACED
    lappend ::tree_nets ${name}_out
    return [list [$cell findITerm A] $x $y]
}

# Cut the sinks into clusters of at most eight
# The cut falls at the median when the sinks fill an even number of clusters
# and one cluster off it otherwise, which keeps the count of clusters, and
# of buffers, at its least.
proc tree_split {sinks} {
    set count [llength $sinks]
    if {$count <= $::tree_fanout} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set clusters [expr {($count + $::tree_fanout - 1) / $::tree_fanout}]
    set cut [expr {round(double($count) * ($clusters / 2) / $clusters)}]
    return [concat [tree_split [lrange $sorted 0 [expr {$cut - 1}]]] [tree_split [lrange $sorted $cut end]]]
}

# Build a tree over the sinks, leaves first, under one root cell on the net
proc tree_build {net prefix family location sinks} {
    set counts {}
    while {[llength $sinks] > $::tree_fanout} {
        set next {}
        foreach cluster [tree_split $sinks] {
            lappend next [tree_drive $net ${prefix}_[expr {[llength $counts] + 1}]_[llength $next] buf $cluster]
        }
        lappend counts [llength $next]
        set sinks $next
    }
    tree_drive $net ${prefix}_[expr {[llength $counts] + 1}]_0 $family $sinks $location
    lappend counts 1
    return $counts
}

set block [ord::get_db_block]
foreach port {scan_en test_mode} {
    set port_net [[$block findBTerm $port] getNet]
    if {$port_net eq "NULL"} {
        utl::error FLW 131 "port $port has no net"
    }

    # Find the buffers and inverters behind the port
    # Loads behind an odd number of inverters take the inverted level, such
    # as the enables that synthesis built from !test_mode, so they get
    # an inverter of their own.
    set repeaters {}
    set loads {0 {} 1 {}}
    set frontier [list $port_net 0]
    while {[llength $frontier]} {
        set next {}
        foreach {net inverted} $frontier {
            $net setDoNotTouch 0
            if {$net ne $port_net && [llength [$net getBTerms]]} {
                utl::error FLW 132 "$port reaches port [[lindex [$net getBTerms] 0] getName] through buffers"
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
                    dict lappend loads $inverted $iterm
                    continue
                }
                lappend repeaters $inst
                set output [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend next [$output getNet] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
                }
            }
        }
        set frontier $next
    }

    # Remove the old repeaters with their nets
    foreach iterm [concat [dict get $loads 0] [dict get $loads 1]] {
        $iterm disconnect
    }
    foreach inst $repeaters {
        set net [[$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
    puts "scan tree: removed [llength $repeaters] buffers and inverters from $port"

    # Drive the inverted loads from one inverter, which joins the main tree
    set sinks [lmap iterm [dict get $loads 0] {tree_sink $iterm}]
    if {[llength [dict get $loads 1]]} {
        set counts [tree_build $port_net ${port}_inverted inv {} [lmap iterm [dict get $loads 1] {tree_sink $iterm}]]
        lappend sinks {*}[lmap iterm [$port_net getITerms] {tree_sink $iterm}]
        puts "scan tree: [llength [dict get $loads 1]] inverted loads of $port, cells per level from the leaves $counts"
    }

    # Build the tree under a buffer at the pin, as the flow buffers every input
    set pin [[$block findBTerm $port] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
    set counts [tree_build $port_net ${port}_tree buf [list $x $y] $sinks]
    lappend ::tree_nets $port
    puts "scan tree: [llength $sinks] loads on $port, [llength $counts] levels, buffers per level from the leaves $counts"
}

# Connect the new cells to the supplies
global_connect

# Report the worst slew on the trees
estimate_parasitics -placement
set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -of_objects [get_nets $::tree_nets]] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "scan tree: worst estimated slew %.3f ns at %s" $worst_slew $worst_pin]

# Keep repair off the tree nets
# Left free, repair rebuilds them with about half as many cells again.
set_dont_touch [get_nets $::tree_nets]
