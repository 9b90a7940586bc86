# Layout constraints, 125 MHz grade

# Time the functional clocks with scan_en free, so that repair also fixes
# hold on the scan shift paths.
set ::pfu_mode func
set ::pfu_test_pins free
set ::pfu_period 8.0
source [file join [file dirname [info script]] pfu.sdc]

# Pad hold into the memories
# Their address, data and mask pins need 0.9 to 1.04 ns of hold at the slow
# corner, so their clock pins get 0.05 ns more hold uncertainty than the
# registers, as at 117.5 MHz.
set_clock_uncertainty -hold 0.10 [get_pins */A_CLK]

# Keep the correction update's reserve
# The step bound clamp of a later ECO goes between the X step register and
# the correction adder, and needs 2.5 ns of the 8.0 ns period there. The
# bound ends on data inputs alone, since the scan path takes no clamp.
set_max_delay 5.5 -from [get_cells {u_estimator.step_x*}] -to [get_pins */D]
