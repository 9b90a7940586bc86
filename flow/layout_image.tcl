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

# Write 700 pixels across, the least that still draws the cells
save_image -width 700 {*}$options $::env(IMAGE)
puts "image: wrote $::env(IMAGE)"
