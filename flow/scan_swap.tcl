# Scan flip-flop swap

# Swap every flip-flop for the scan twin, keeping its name
# This runs before the power grid, since the scan insertion of the tools
# crashes on this kit once the grid is built. Synthesis maps every register
# to sg13g2_dfrbpq_1, which repair may have sized up, and sg13g2_sdfrbpq_1
# adds SCD and SCE to the same pins.
set block [ord::get_db_block]
set plain_masters [list [[ord::get_db] findMaster sg13g2_dfrbpq_1] [[ord::get_db] findMaster sg13g2_dfrbpq_2]]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_enable [[$block findBTerm scan_en] getNet]
set test_mode [[$block findBTerm test_mode] getNet]

# List the flip-flops by name first
# Destroyed instances hand their ids to new ones, so the swap looks each
# flip-flop up afresh instead of walking one list of handles.
set plain {}
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$master in $plain_masters} {
        lappend plain [$inst getName]
    } elseif {$master ne $scan_master && [regexp {^sg13g2_(s?df|dl)} [$master getName]]} {
        lappend others [$inst getName]
    }
}
if {[llength $others]} {
    utl::error FLW 101 "[llength $others] registers have no scan twin, such as [lindex $others 0]"
}

set swapped 0
foreach name $plain {
    set inst [$block findInst $name]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set pins [[$iterm getMTerm] getName] $net
        }
    }
    $inst rename "${name}__plain"
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $pins {
        [$scan findITerm $pin] connect $net
    }

    # Hold SCD on the flop's own output until the chains are stitched
    [$scan findITerm SCE] connect $scan_enable
    [$scan findITerm SCD] connect [dict get $pins Q]
    odb::dbInst_destroy $inst
    incr swapped
}
puts "scan: swapped $swapped flip-flops for sg13g2_sdfrbpq_1"

# Open the inferred clock gates in test mode
# Synthesis ties the test enable of the gates that it infers low. In test
# mode every gate must pass the clock, so they join the RTL's own gates on
# test_mode.
proc scan_source {net} {
    # Follow buffers and pairs of inverters back to a port or another driver
    set inverted 0
    for {set depth 0} {$depth < 16} {incr depth} {
        if {[llength [$net getBTerms]]} {
            if {$inverted} {
                return ""
            }
            return [lindex [$net getBTerms] 0]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            if {$inverted} {
                return ""
            }
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates [$inst getName]
    }
}
set opened 0
foreach name $gates {
    set inst [$block findInst $name]
    set enable [$inst findITerm SCE]
    set net [$enable getNet]
    set source [scan_source $net]
    if {$source ne "" && [$source getName] eq "test_mode"} {
        continue
    }
    if {$source eq "" || [[$source getMaster] getName] ne "sg13g2_tielo"} {
        utl::error FLW 102 "clock gate [$inst getName] has its test enable on [$net getName]"
    }
    $enable disconnect
    $enable connect $test_mode
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $source
        odb::dbNet_destroy $net
    }
    incr opened
}
puts "scan: tied the test enable of $opened inferred clock gates to test_mode"

# Share the memories' tie cells
source [file join [file dirname [info script]] share_ties.tcl]
