# Functional mode

set ::pfu_mode func
set ::pfu_test_pins held
source [file join [file dirname [info script]] pfu.sdc]
