# Reset ties of the flip-flops

# Regroup the reset ties by location
# Tie repair runs before placement and leaves many tie cells that hold
# fewer than eight RESET_B pins. Once the flip-flops are placed, runs of
# eight neighbours along bands of rows share one tie cell, which keeps the
# library's fanout limit of eight.
set block [ord::get_db_block]
set band_height 37.8
set group_size 8
set units [[$block getTech] getDbUnitsPerMicron]

set pins {}
set tie_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [llength [$net getBTerms]]} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master getName] eq "sg13g2_tiehi" && [[$iterm getMTerm] getName] eq "L_HI"} {
            set driver $iterm
        } elseif {[string match sg13g2_sdfrbpq_* [$master getName]] && [[$iterm getMTerm] getName] eq "RESET_B"} {
            lappend loads $iterm
        } else {
            set driver ""
            break
        }
    }
    if {$driver eq "" || [llength $loads] == 0 || [llength [$net getITerms]] != [llength $loads] + 1} {
        continue
    }
    set tie [$driver getInst]
    lappend tie_nets [list $net $tie]
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend pins [list [expr {int($y / ($band_height * $units))}] $x $y $iterm $net $tie]
    }
}

# Order the pins band by band, in a snake
set ordered {}
set band -1
set run {}
foreach pin [lsort -integer -index 0 [lsort -integer -index 1 $pins]] {
    if {[lindex $pin 0] != $band} {
        if {$band % 2} {
            set run [lreverse $run]
        }
        lappend ordered {*}$run
        set run {}
        set band [lindex $pin 0]
    }
    lappend run $pin
}
if {$band % 2} {
    set run [lreverse $run]
}
lappend ordered {*}$run

# Give each run of eight the tie cell nearest its centre
# A tie cell of one of the run's pins is taken where one is left, so that
# placement is not disturbed.
set groups [expr {([llength $ordered] + $group_size - 1) / $group_size}]
set used [dict create]
set runs {}
for {set index 0} {$index < $groups} {incr index} {
    set members [lrange $ordered [expr {$index * $group_size}] [expr {($index + 1) * $group_size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach pin $members {
        incr sum_x [lindex $pin 1]
        incr sum_y [lindex $pin 2]
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    set best ""
    foreach pin $members {
        lassign $pin band x y iterm net tie
        if {[dict exists $used [$tie getName]]} {
            continue
        }
        lassign [$tie getLocation] tie_x tie_y
        set distance [expr {abs($tie_x - $centre_x) + abs($tie_y - $centre_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net $tie]
        }
    }
    if {$best ne ""} {
        dict set used [[lindex $best 2] getName] 1
    }
    lappend runs [list $members $centre_x $centre_y $best]
}

# Move a spare tie cell to each run that has none of its own
set spare {}
foreach entry $tie_nets {
    lassign $entry net tie
    if {![dict exists $used [$tie getName]]} {
        lappend spare $entry
    }
}
set moved 0
foreach run $runs {
    lassign $run members centre_x centre_y best
    if {$best eq ""} {
        if {![llength $spare]} {
            utl::error FLW 120 "reset ties: no tie cell is left for a run of [llength $members] pins"
        }
        lassign [lindex $spare 0] net tie
        set spare [lrange $spare 1 end]
        dict set used [$tie getName] 1
        $tie setLocation $centre_x $centre_y
        incr moved
    } else {
        lassign $best distance net tie
    }
    foreach pin $members {
        set iterm [lindex $pin 3]
        if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
        }
    }
}

# Remove the spare tie cells
set removed 0
foreach entry $spare {
    lassign $entry net tie
    if {[llength [$net getITerms]] != 1} {
        utl::error FLW 121 "reset ties: [$net getName] still has loads"
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
}
puts "reset ties: [llength $ordered] RESET_B pins on $groups tie cells, $moved moved, $removed removed"
