# Layout constraints

# Time the functional clocks with scan_en free, so that repair also fixes
# hold on the scan shift paths.
set ::pfu_mode func
set ::pfu_test_pins free
source [file join [file dirname [info script]] pfu.sdc]

# Pad hold into the memories
# Their address, data and mask pins need 0.9 to 1.04 ns of hold at the slow
# corner, and sign-off read them up to 0.035 ns short of the flow's estimate,
# so their clock pins get 0.05 ns more hold uncertainty than the registers.
set_clock_uncertainty -hold 0.10 [get_pins */A_CLK]

# Keep the correction update's reserve
# The step bound clamp of the ECO revision goes between the X step register
# and the correction adder, and needs 2.5 ns there. The bound ends on data
# inputs alone, since the register's scan path to the next chain link and
# scan_out[4] takes no clamp.
set_max_delay 6.01 -from [get_cells {u_estimator.step_x*}] -to [get_pins */D]
