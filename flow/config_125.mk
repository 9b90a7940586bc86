# Layout settings for pfu, 125 MHz grade

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Constraints at 8.0 ns
export SDC_FILE = $(PFU_ROOT)/constraints/pfu_125_flow.sdc

# Repair
# Sign-off extracts the slow corner with the kit's worst-case wires, and on
# release 1.3's base it read the worst enable path 0.49 ns under the flow's
# own estimate at global routing. Repair and power recovery keep a margin
# against that gap.
export SETUP_SLACK_MARGIN = 0.25

# Keep slews 20% under each pin's limit
# On the first layout at 8.0 ns three pins behind one drive-1 gate came out
# of routing at 2.63 ns against the Liberty limit of 2.51 ns.
export SLEW_MARGIN = 20
