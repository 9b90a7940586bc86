# Before the clock tree

# Take the SRAM clock pins off the clock nets
# The tree builder would give the SRAMs a tree of their own with an arrival
# unrelated to their registers. Built without them, the register tree is
# balanced, and after it each SRAM is hung on the tree at a point that
# clocks it about 0.5 ns ahead of the registers beside it.
set block [ord::get_db_block]
set ::sram_clock_roots {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm A_CLK]
    set root [$clock_pin getNet]
    if {$root eq "NULL"} {
        utl::error FLW 121 "SRAM [$inst getName] has no clock"
    }
    dict set ::sram_clock_roots [$inst getName] [$root getName]
    $clock_pin disconnect
    $clock_pin connect [odb::dbNet_create $block "[$inst getName]_clock"]
}
puts "sram clock: took [dict size $::sram_clock_roots] SRAM clock pins off the tree"
