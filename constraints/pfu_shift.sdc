# Scan shift mode

set ::pfu_mode shift
set ::pfu_test_pins held
source [file join [file dirname [info script]] pfu.sdc]
