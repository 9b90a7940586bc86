# Placement report

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

# Read both corners and the placed design
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
    read_liberty -corner slow $sram_views/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_views/lib/${master}_fast_1p32V_m55C.lib
}
read_db $::env(STAGE_ODB)
read_sdc $::env(PFU_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Report setup, where the slow corner binds
puts "REPORT setup slack"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -scenes slow -group_path_count 15 -format end -digits 3
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} -digits 3

# Report hold, where the fast corner binds
puts "REPORT hold slack"
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 3

# Measure cell density in the channels of the plan
# The regions follow the macro rows, so they are read off the macros.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
proc macro_box {block pattern} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp -- $pattern [$inst getName]]} {
            return [$inst getBBox]
        }
    }
    error "no macro matches $pattern"
}
set regions {}
foreach camera {a b} {
    set even [macro_box $block "u_calibration_${camera}.u_coeff_even"]
    set odd [macro_box $block "u_calibration_${camera}.u_coeff_odd"]
    set bank0 [macro_box $block "u_buffer_${camera}.u_bank0_even"]
    set bank1 [macro_box $block "u_buffer_${camera}.u_bank1_even"]
    set bank0_odd [macro_box $block "u_buffer_${camera}.u_bank0_odd"]
    set left [expr {min([$even xMin], [$bank0 xMin], [$bank0_odd xMin])}]
    set right [expr {max([$even xMax], [$bank0 xMax], [$bank0_odd xMax])}]
    lappend regions "calibration channel $camera" [list [$even xMin] [$even yMax] [$even xMax] [$odd yMin]]
    lappend regions "buffer channel $camera" [list $left [$bank0 yMax] $right [$bank1 yMin]]
    set side_$camera [list $left $right]
    set top [$bank1 yMax]
}
lappend regions "centre column" [list [lindex $side_a 1] [$core yMin] [lindex $side_b 0] $top]
lappend regions "north band" [list [$core xMin] $top [$core xMax] [$core yMax]]
puts "REPORT cell density by region"
foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {fill|decap} [$master getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set x [expr {$x + [$master getWidth] / 2}]
        set y [expr {$y + [$master getHeight] / 2}]
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set region [expr {double($x1 - $x0) * ($y1 - $y0)}]
    puts [format "REPORT %-22s %7.1f x %7.1f um  density %5.1f%%" $name \
        [expr {($x1 - $x0) / $dbu}] [expr {($y1 - $y0) / $dbu}] [expr {100.0 * $area / $region}]]
}

# Route globally for the overflow
puts "REPORT global route"
source $::env(PFU_ROOT)/flow/global_route.tcl
global_route -congestion_report_file $::env(REPORT_DIR)/place_congestion.rpt
puts "REPORT done"
