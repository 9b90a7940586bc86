# Synthesis of pfu

# Read the arguments
# argv: output folder, then the constraints file
lassign $argv out_dir sdc_file
set rtl_files $::env(RTL_FILES)
set rtl_include [expr {[info exists ::env(RTL_INCLUDE)] ? $::env(RTL_INCLUDE) : ""}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
file mkdir $out_dir

set_thread_count 8

# Read the slow corner, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
    read_liberty $sram_views/lib/${master}_slow_1p08V_125C.lib
}

# Read the technology for wire estimates
# Without the LEF the library's wire load model doubles a block of this size.
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $sram_views/lef/$master.lef
}

# Keep flip-flops to the one cell that the scan swap knows
# Every register maps to sg13g2_dfrbpq_1, which the layout swaps for
# sg13g2_sdfrbpq_1 pin for pin.
set_dont_use {sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1
    sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate* sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep registers as written
# Registers that are constant or equal from reset on stay, so that the
# register check against the RTL pairs every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n reg_rst_n}

# Gate leaf register enables
# The library marks sg13g2_slgcp_1 dont_use. It is the only gate with a test
# enable. With drive strength 1 it drives four flops itself, and a gate of
# five to eight gets a clock buffer behind it in layout, which costs less
# area and clock power than a second gate.
unset_dont_use sg13g2_slgcp_1
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 8

# Read the design
set include_options {}
foreach folder $rtl_include {
    lappend include_options -include $folder
}
read_rtl -top pfu {*}$include_options {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Synthesize
synthesize -stages $out_dir/stages
write_hints $out_dir/hints

# Report
report_results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_self_check

write_netlist $out_dir/pfu.v
