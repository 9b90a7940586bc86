# Layout checks after global placement

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set failures 0

proc check_fail {text} {
    upvar #0 failures failures
    incr failures
    puts "CHECK FAIL: $text"
}

# Read the placed design and the slow corner
read_db $::env(STAGE_ODB)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_liberty $sram_views/lib/${master}_slow_1p08V_125C.lib
}

# Read the constraints
# A name that matches nothing is reported while the file is read.
puts "CHECK: reading $::env(PFU_SDC)"
read_sdc $::env(PFU_SDC)
puts "CHECK: constraints read"

# Find unconstrained endpoints, loops and unclocked registers
if {![check_setup -verbose]} {
    check_fail "check_setup found unconstrained or unclocked logic"
}
puts "CHECK: check_setup done"

# Check each macro
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && ![$inst isFixed]} {
        check_fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        check_fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        check_fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            check_fail "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
puts "CHECK: [llength $macros] macros checked"

# Check every supply pin and the grid of each supply
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
            if {$open <= 10} {
                check_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        check_fail "power grid of $net: $message"
    }
}
puts "CHECK: supplies checked"

puts "CHECKS DONE with $failures failures"
if {$failures} {
    exit 1
}
