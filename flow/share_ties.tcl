# Tie cells of the memories

# Give each memory's constant pins one tie cell for every eight pins
# The floorplan's tie repair leaves a tie cell on every pin, and each memory
# has over a hundred pins held constant (bit masks, test and delay inputs).
# Pins next to each other in the memory's pin row share a cell, and the
# shared nets are kept whole, since repair would give each pin its own cell
# again.
set block [ord::get_db_block]
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories [$inst getName]
    }
}
set kept 0
set removed 0
set whole {}
foreach name $memories {
    set memory [$block findInst $name]

    # Collect the pins that a tie cell of their own drives
    set tied [dict create sg13g2_tiehi {} sg13g2_tielo {}]
    foreach iterm [$memory getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} {
            continue
        }
        foreach other [$net getITerms] {
            set tie [$other getInst]
            if {$tie ne $memory} {
                break
            }
        }
        set value [[$tie getMaster] getName]
        if {[dict exists $tied $value]} {
            set x [[[$iterm getMTerm] getBBox] xMin]
            dict lappend tied $value [list $x $iterm $tie $net]
        }
    }

    # Move every pin of a group of eight onto the group's first tie cell
    dict for {value pins} $tied {
        set index 0
        foreach pin [lsort -integer -index 0 $pins] {
            lassign $pin x iterm tie net
            if {$index % 8 == 0} {
                set shared_net $net
                incr kept
            } else {
                $iterm disconnect
                $iterm connect $shared_net
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $net
                lappend whole $shared_net
                incr removed
            }
            incr index
        }
    }
}
foreach net [lsort -unique $whole] {
    $net setDoNotTouch 1
}
puts "ties: memory pins share $kept tie cells, $removed removed"
