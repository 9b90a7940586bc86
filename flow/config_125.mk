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


# Ports and clock nets
# Each port buffer stands at its port (flow/port_buffers.tcl). The clock
# nets above the tree's leaves are routed at twice the minimum width
# (flow/post_cts.tcl), and the buffers of the root clock gates, which also
# drive up to four memory clock taps, are drive 16 (flow/pre_cts.tcl): at
# drive 8, the grade's release 1.6 layout gave 123 ps at one such buffer's
# output and 160 ps at a tree buffer on its net, at the slow corner.
export PORT_BUFFERS_AT_PORTS = 1
export PORT_ECO_PORTS =
export CLOCK_NDR_WIDTH_SCALE = 2
export ROOT_GATE_BUFFER = sg13g2_buf_16
