# Picture of the layout

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_lef $sram_views/lef/$master.lef
}
read_def $::env(STAGE_DEF)

# Show cells, macros, pins and the signal routing, not the grid
set options {}
foreach {control value} {
    Layers/* true Nets/* true Nets/Power false Nets/Ground false Instances/* true
    Instances/Physical/* false Misc/Instances/* true Layers/TopMetal1 false Layers/TopMetal2 false
} {
    lappend options -display_option [list $control $value]
}

# List the marked cells' centres for the picture's marks
# The picture then spans the die exactly, so that a place maps to a pixel.
set area {}
if {[info exists ::env(MARK_FILE)] && $::env(MARK_FILE) ne ""} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
                  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    set handle [open $::env(MARK_FILE)]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    set marks [open $::env(IMAGE).marks w]
    puts $marks "die $area"
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 401 "image: no cell $name to mark"
        }
        set box [$inst getBBox]
        puts $marks "cell [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]"
    }
    close $marks
    puts "image: [llength $names] cells to mark"
}

# Write 700 pixels across, the least that still draws the cells
if {[llength $area]} {
    lappend options -area $area
}
save_image -width 700 {*}$options $::env(IMAGE)
puts "image: wrote $::env(IMAGE)"
