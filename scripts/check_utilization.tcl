# Starting utilization

# Read the placed layout
foreach name {DEF LEFS UTIL_TARGET UTIL_MIN UTIL_MAX} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL check-utilization: $name is not set"
        exit 2
    }
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
if {![file exists $::env(DEF)]} {
    puts "FAIL check-utilization: no placed layout at $::env(DEF)"
    exit 2
}
read_def $::env(DEF)
puts "read $::env(DEF)"

# Sum cell and macro areas
# Fill, decap, antenna and tap cells are physical only and stay out of the sum.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set scan_flops 0
set plain_flops 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
    set type [$master getType]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {$type eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {$type eq "CORE" || [string match CORE_TIE* $type]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        set name [$master getName]
        if {[string match *_sdf* $name]} {
            incr scan_flops
        } elseif {[regexp {_df[a-z]*_} $name]} {
            incr plain_flops
        }
    }
}

# Measure the core
set core [$block getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / $units}]
set core_height [expr {([$core yMax] - [$core yMin]) / $units}]
set core_area [expr {$core_width * $core_height}]

# Report
puts [format "cells %d, area %.1f um2 (%d scan flip-flops, %d without scan)" \
    $cells $cell_area $scan_flops $plain_flops]
puts [format "macros %d, area %.1f um2" $macros $macro_area]
puts [format "core %.2f x %.2f um, area %.1f um2" $core_width $core_height $core_area]
if {$core_area <= 0 || $cells == 0} {
    puts "FAIL check-utilization: the layout has no core or no cells"
    exit 1
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.2f%% (plan %s%%, band %s to %s%%)" \
    $utilization $::env(UTIL_TARGET) $::env(UTIL_MIN) $::env(UTIL_MAX)]

# Judge
# A layout without scan flip-flops is from before the swap, so its figure is not the one planned.
# The check failed as it should on the placed layout of layout-1 with the top tenth of its
# rows removed, which read 58.92%.
set failed 0
if {$scan_flops == 0} {
    puts "no scan flip-flops: the layout is from before scan insertion"
    set failed 1
}
if {$unplaced > 0} {
    puts "$unplaced instances are not placed"
    set failed 1
}
if {$utilization < $::env(UTIL_MIN) || $utilization > $::env(UTIL_MAX)} {
    set failed 1
}
if {$failed} {
    puts [format "FAIL check-utilization: %.2f%%" $utilization]
    exit 1
}
puts [format "PASS check-utilization: %.2f%%" $utilization]
