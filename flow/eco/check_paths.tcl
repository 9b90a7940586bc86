# Check every path of a repaired ECO layout under a mode's own constraints
#
# New cells and wires load and couple to base nets that no patch pin shows,
# and a new flip-flop delays its clock leaf, so an ECO that adds cells is held
# on all paths, not only those through the patch. The mode's SDC is read as
# sign-off reads it: the flow's SDC of the base cut the paths from bit 9 of
# camera B's column index, which sign-off times at +0.028 ns (release 1.5),
# and this check read them as met by 6 ns.
#
# Setup is checked at the slow corner against CHECK_SETUP_MARGIN, hold at the
# fast corner against CHECK_HOLD_MARGIN, each with its worst path named.

foreach name {CHECK_ODB CHECK_SDC CHECK_MODE CHECK_SETUP_MARGIN CHECK_HOLD_MARGIN CHECK_REPORT PLATFORM_DIR SRAM_VIEWS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL check_paths: $name is not set"
        exit 2
    }
}
set platform $::env(PLATFORM_DIR)
define_corners slow fast
foreach corner {slow fast} library {slow_1p08V_125C fast_1p32V_m40C} memory {slow_1p08V_125C fast_1p32V_m55C} {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$library.lib
    foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
        read_liberty -corner $corner $::env(SRAM_VIEWS)/lib/${master}_$memory.lib
    }
}
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set mode $::env(CHECK_MODE)
set report [open $::env(CHECK_REPORT) w]
set misses 0
foreach kind {max min} corner {slow fast} margin [list $::env(CHECK_SETUP_MARGIN) $::env(CHECK_HOLD_MARGIN)] {
    set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1000 -endpoint_path_count 1 \
                   -slack_max 1e6]
    if {![llength $paths]} {
        puts "FAIL check_paths: no $kind paths at the $corner corner in mode $mode"
        exit 2
    }
    set worst ""
    set missed 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [get_property $worst slack]} {
            set worst $path
        }
        if {$slack < $margin} {
            incr missed
        }
    }
    set line [format "check_paths: mode %s, %s at the %s corner: worst %.3f ns from %s to %s, %d of the %d worst endpoints under %.3f ns" \
                  $mode [expr {$kind eq "max" ? "setup" : "hold"}] $corner [get_property $worst slack] \
                  [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] \
                  $missed [llength $paths] $margin]
    puts $line
    puts $report $line
    incr misses $missed
}
close $report
if {$misses} {
    puts "FAIL check_paths: $misses endpoints under the margins in mode $mode"
    exit 1
}
puts "check_paths: mode $mode passes"
