# Layout settings for pfu, 125 MHz grade

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Constraints at 8.0 ns
export SDC_FILE = $(PFU_ROOT)/constraints/pfu_125_flow.sdc

# Repair
# Sign-off scales extracted wire capacitance by 1.12 at the slow corner, which
# the flow's estimate leaves out, and it read the grade's first two layouts
# about 0.3 ns under the flow's last figure (0.33 against 0.03 on grade-2).
# Repair and power recovery keep a margin against that gap.
export SETUP_SLACK_MARGIN = 0.45
# The grade keeps its routed slack, since it is inside its area goal.
export ROUTE_RECOVER_MARGIN =

