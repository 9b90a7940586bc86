# Parasitics at three corners

# Read the final layout
foreach name {DEF LEFS RCX_RULES SPEF_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL extract: $name is not set"
        exit 2
    }
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
puts "read $::env(DEF)"

# Extract at nominal
# The kit's rules hold one nominal corner. The slow and fast corners take the
# resistance and capacitance about 11% above and below it, scaled from the
# nominal result so that all three share one extraction.
file mkdir $::env(SPEF_DIR)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_DIR)/typ.spef
puts "wrote $::env(SPEF_DIR)/typ.spef"

# Scale to the slow and fast corners
# Each adjust_rc scales the extracted values afresh, not the last scaled ones.
adjust_rc -res_factor 1.11 -cc_factor 1.11 -gndc_factor 1.11
write_spef $::env(SPEF_DIR)/slow.spef
puts "wrote $::env(SPEF_DIR)/slow.spef"
adjust_rc -res_factor 0.89 -cc_factor 0.89 -gndc_factor 0.89
write_spef $::env(SPEF_DIR)/fast.spef
puts "wrote $::env(SPEF_DIR)/fast.spef"
