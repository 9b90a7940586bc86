# Shared steps of the ECO scripts

proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 301 "ECO: net $name is not in the base"
    }
    return $net
}

proc eco_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 302 "ECO: instance $name is not in the base"
    }
    return $inst
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Name one bit as the base names it, with escaped brackets
proc eco_bit {name bit} {
    return [format {%s\[%d\]} $name $bit]
}

proc eco_touch {net} {
    if {[lsearch -exact $::touched_nets $net] < 0} {
        lappend ::touched_nets $net
    }
}

proc eco_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_connect {inst pin net} {
    # Open kept nets, such as the leaves of the scan enable tree, for the pin
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        eco_touch $old
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
    eco_touch $net
}

# List the scan inputs that a register output feeds
# The next scan input can sit behind buffers or a pair of inverters that
# repair put on the net, and so can a chain's output buffer where the
# register ends a chain.
proc eco_scan_loads {net} {
    set scan_loads {}
    set front [list $net 0]
    for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
        set next {}
        foreach {search inverted} $front {
            foreach iterm [$search getITerms] {
                if {[$iterm getMTerm] eq "NULL" || [$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} {
                    lappend scan_loads [list $inst SCD]
                } elseif {[string match scan_chain*_out_buffer [$inst getName]] && !$inverted} {
                    lappend scan_loads [list $inst A]
                } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                    lappend next [[$inst findITerm X] getNet] $inverted
                } elseif {[regexp {^sg13g2_inv_} $master]} {
                    lappend next [[$inst findITerm Y] getNet] [expr {!$inverted}]
                }
            }
        }
        set front $next
    }
    return $scan_loads
}

# Move pins to another net, past any do-not-touch mark
proc eco_move_loads {loads net} {
    foreach load $loads {
        lassign $load inst pin
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        eco_connect $inst $pin $net
        $inst setDoNotTouch $kept
    }
}

# Find the net of the core reset tree nearest a place with room for more pins
# Only a net with room for them under the fanout limit of 8 will do.
proc eco_reset_net {anchor reset_loads} {
    set reset_net [[[eco_inst "u_core_reset.u_bypass"] findITerm X] getNet]
    set queue [list $reset_net]
    set best_distance -1
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lassign [eco_center [[eco_driver $net] getInst]] x y
        set distance [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$loads + $reset_loads <= 8 && ($best_distance < 0 || $distance < $best_distance)} {
            set best_distance $distance
            set reset_net $net
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match "sg13g2_buf_*" [[[$iterm getInst] getMaster] getName]]} {
                lappend queue [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    if {$best_distance < 0} {
        utl::error FLW 305 "ECO: no net of the core reset tree has room for $reset_loads more pins"
    }
    return $reset_net
}

# Trace every scan chain from its input port
# The lines take the stitching step's form, so that the shift check can read
# the ECO's chains.
proc eco_trace_chains {} {
    set flop_total 0
    foreach bterm [$::block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
            continue
        }
        set net [list [$bterm getNet] 0]
        set length 0
        set first ""
        set last ""
        while {[lindex $net 0] ne "NULL"} {
            # Follow buffers, delay cells and pairs of inverters to the next scan input
            # Repair may put either on a chain's link.
            set flop ""
            set nets $net
            for {set depth 0} {$depth < 12 && $flop eq "" && [llength $nets]} {incr depth} {
                set outputs {}
                foreach {search inverted} $nets {
                    foreach iterm [$search getITerms] {
                        set pin [[$iterm getMTerm] getName]
                        set inst [$iterm getInst]
                        set master [[$inst getMaster] getName]
                        if {$pin eq "SCD" && !$inverted} {
                            set flop $inst
                            break
                        }
                        if {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
                            lappend outputs [[$inst findITerm X] getNet] $inverted
                        } elseif {$pin eq "A" && [regexp {^sg13g2_inv_} $master]} {
                            lappend outputs [[$inst findITerm Y] getNet] [expr {!$inverted}]
                        }
                    }
                    if {$flop ne ""} {
                        break
                    }
                }
                set nets $outputs
            }
            if {$flop eq ""} {
                break
            }
            incr length
            if {$first eq ""} {
                set first [$flop getName]
            }
            set last [$flop getName]

            # Go on from the flip-flop and from any copy that repair made of it
            # A copy shares the original's data and scan inputs, so it shifts the
            # same bit, and the link may leave from either.
            set net [list [[$flop findITerm Q] getNet] 0]
            foreach iterm [[[$flop findITerm SCD] getNet] getITerms] {
                set copy [$iterm getInst]
                if {$copy ne $flop && [[$iterm getMTerm] getName] eq "SCD"
                    && [[$copy findITerm D] getNet] eq [[$flop findITerm D] getNet]} {
                    lappend net [[$copy findITerm Q] getNet] 0
                }
            }
            if {$length > 10000} {
                utl::error FLW 305 "ECO: scan chain $chain does not end"
            }
        }
        incr flop_total $length
        puts "scan: chain $chain holds $length flip-flops, from $first to $last"
    }
    puts "scan: $flop_total flip-flops on the chains"
}
