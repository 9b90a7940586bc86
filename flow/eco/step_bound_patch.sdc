# Step bound patch constraints

# Time the patch against a virtual clock
# The X update path has about 2.4 ns of setup slack in the base. A period of
# 1.6 ns gave a clamp of about 1.8 ns alone and 3.05 ns once placed between
# the register bank and the estimator. Mapped for 1.0 ns the patch has 185
# cells, and the ECO met sign-off's setup by 0.39 ns, against 0.005 ns with
# 247 cells mapped for 1.2 ns.
create_clock -name patch -period 1.0
set_input_delay 0 -clock patch [all_inputs]
set_output_delay 0 -clock patch [all_outputs]
set_load 0.01 [all_outputs]
set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q [all_inputs]
