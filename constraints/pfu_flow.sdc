# Layout constraints

# Time the functional clocks with scan_en free, so that repair also fixes
# hold on the scan shift paths.
set ::pfu_mode func
set ::pfu_test_pins free
source [file join [file dirname [info script]] pfu.sdc]
