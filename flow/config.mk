# Layout settings for pfu

PFU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PFU_BUILD ?= $(PFU_ROOT)/build/flow
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

# Design
export DESIGN_NAME = pfu
export DESIGN_NICKNAME = pfu
export PLATFORM = ihp-sg13g2
export WORK_HOME ?= $(PFU_BUILD)
export SYNTH_NETLIST_FILES ?= $(PFU_BUILD)/synth/pfu.v
export SDC_FILE = $(PFU_ROOT)/constraints/pfu_flow.sdc
export PFU_SDC = $(SDC_FILE)
export NUM_CORES ?= 8

# Macros and corners
# The fast SRAM views are characterized at -55 C, the cells at -40 C.
export ADDITIONAL_LEFS = $(foreach master,$(SRAM_MASTERS),$(SRAM_VIEWS)/lef/$(master).lef)
export ADDITIONAL_GDS = $(foreach master,$(SRAM_MASTERS),$(SRAM_VIEWS)/gds/$(master).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach master,$(SRAM_MASTERS),$(SRAM_VIEWS)/lib/$(master)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach master,$(SRAM_MASTERS),$(SRAM_VIEWS)/lib/$(master)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach master,$(SRAM_MASTERS),$(SRAM_VIEWS)/lib/$(master)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# Cells
# Only sg13g2_sdfrbpq_1 serves as a flip-flop once scan is in, and decap
# cells break Metal1 spacing beside other cells, so fill with fill cells alone.
export DONT_USE_CELLS += sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Floorplan
# flow/floorplan.py writes the outline, macro and pin places from the netlist.
FLOORPLAN_DIR ?= $(PFU_BUILD)/floorplan
-include $(FLOORPLAN_DIR)/outline.mk
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export IO_CONSTRAINTS = $(FLOORPLAN_DIR)/pins.tcl
export MAKE_TRACKS = $(PFU_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(PFU_ROOT)/flow/fastroute.tcl
export POST_FLOORPLAN_TCL = $(PFU_ROOT)/flow/scan_swap.tcl
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = $(PFU_ROOT)/flow/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.60
# Leave the netlist alone during timing-driven placement
# Its two repair passes kept 35,100 um2 of buffers and upsized cells in
# release 1.1, sized on ideal clocks and early wires. Left to the repairs
# after placement and after the tree, the same netlist ended with the same
# area and 0.27 ns more setup slack at global routing, which the area
# recovery after the tree spends.
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(PFU_ROOT)/flow/scan_stitch.tcl

# Scan chains
# First stages of the synchronizer and reset_synchronizer wrappers, which
# no chain may end on.
export SCAN_FIRST_STAGE_PATTERN = (^|[.])first_stage

# Clock tree
# Liberty limits every pin to a fanout of 8, clock pins too.
# The constraints allow 0.15 ns on clock pins, and routed tree nets came out
# up to 1.32 times the placement estimate, so the tree is built to 0.12 ns.
# Clusters of up to 90 um fill more leaves: on one placement the tree took
# 1,479 buffers so, against 1,702 at 0.11 ns and 60 um.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 90
export CTS_CLOCK_SLEW = 0.12
# Build the tree from buffers alone
# Left to choose, the tree builder used pairs of inverters on clk, 3,172
# cells against 1,722 with buffers, for a shorter latency that the timing
# does not need.
export CTS_BUF_LIST = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export PRE_CTS_TCL = $(PFU_ROOT)/flow/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PFU_ROOT)/flow/post_cts.tcl

# Repair
# Loads are held 20% under each driver's capacitance limit, because a memory
# data output came out of routing at 72 fF against its limit of 64 fF.
export CAP_MARGIN = 20
# Slews are held 20% under each pin's limit, because routing left nets of
# drive-1 gates over the Liberty limit of 2.51 ns, at 2.63 ns on the 125 MHz
# grade's first layout and at 2.76 ns on a base net of 1,169 um.
export SLEW_MARGIN = 20
# The memories' pins get 0.05 ns more hold margin from constraints/pfu_flow.sdc.
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 100

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(PFU_ROOT)/flow/global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(PFU_ROOT)/flow/post_route.tcl
# Port buffers moved to their ports on the routes (flow/port_eco.tcl)
# The timing views of release 1.6 read scan_in[0] 53.5 ps optimistic behind
# sg13g2_buf_16, against the integration notes' margin of 25 ps, and the
# register port's inputs up to 24.9 ps: placement had left their buffers up
# to 1,270 um from their ports, by the logic they feed. The camera and
# output streams' ports keep their buffers, since their paths are the
# block's tight ones.
export PRE_FILLCELL_TCL = $(PFU_ROOT)/flow/port_eco.tcl
export PORT_ECO_PORTS = reg_wdata* reg_addr* reg_req reg_write scan_in*
export PORT_ECO_MIN_UM = 400
# Recover area on the routed wires down to 0.3 ns of setup slack
# The repair after global routing left 0.45 ns on this extraction and the
# block 270 um2 over its area goal. Sign-off then read the recovered layout
# 0.35 ns under this extraction (+0.043 ns against +0.397 ns).
export ROUTE_RECOVER_MARGIN = 0.3
