# Scan flip-flop swap

# Swap every flip-flop for the scan twin, keeping its name
# This runs before the power grid, since the scan insertion of the tools
# crashes on this kit once the grid is built. Synthesis maps every register
# to sg13g2_dfrbpq_1, and sg13g2_sdfrbpq_1 adds SCD and SCE to its pins.
set block [ord::get_db_block]
set plain_master [[ord::get_db] findMaster sg13g2_dfrbpq_1]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_enable [[$block findBTerm scan_en] getNet]
set test_mode [[$block findBTerm test_mode] getNet]
set swapped 0
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$master ne $plain_master} {
        if {[regexp {^sg13g2_(s?df|dl)} [$master getName]]} {
            lappend others [$inst getName]
        }
        continue
    }
    set name [$inst getName]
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
if {[llength $others]} {
    utl::error FLW 101 "[llength $others] registers have no scan twin, such as [lindex $others 0]"
}
puts "scan: swapped $swapped flip-flops for sg13g2_sdfrbpq_1"

# Open the inferred clock gates in test mode
# Synthesis ties the test enable of the gates that it infers low. In test
# mode every gate must pass the clock, so they join the RTL's own gates on
# test_mode.
set opened 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set enable [$inst findITerm SCE]
    set net [$enable getNet]
    if {$net eq $test_mode} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne "sg13g2_tielo"} {
        utl::error FLW 102 "clock gate [$inst getName] has its test enable on [$net getName]"
    }
    $enable connect $test_mode
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
    incr opened
}
puts "scan: tied the test enable of $opened inferred clock gates to test_mode"
