# Scan shift mode, 125 MHz grade

set ::pfu_mode shift
set ::pfu_test_pins held
set ::pfu_period 8.0
source [file join [file dirname [info script]] pfu.sdc]
