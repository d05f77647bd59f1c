# Alkaid-ROB compact outline, flow settings

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM = asap7
export DESIGN_NAME = alkaid_rob
export DESIGN_NICKNAME = alkaid_rob

# Libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_NAMES = fakeram7_256x34 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/alkaid_rob_func.sdc

# Floorplan
# The core is 3540 sites by 531 rows (191.16 x 143.37 um, 4:3), inside a margin of 8 rows on every side:
# the largest such outline whose die stays within 29,000 um² (doc/plan.rst, Compact outline).
export DIE_AREA = 0 0 195.48 147.69
export CORE_AREA = 2.16 2.16 193.32 145.53
FLOORPLAN_UTILIZATION_TARGET := 65
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl

# Pins on the shorter edges
# The east pins end 0.5 um below the halo of the lower slot row, and the north pins stay west of the slot
# block, which starts at 69.7 um.
export OUTPUT_PIN_SPAN = 4.5 51.5
export REGISTER_PIN_SPAN = 6.0 44.0
export REG_CLK_PIN_X = 45.5
export SCAN_PIN_SPAN = 47.0 63.0
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# Macros
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_HALO = 2
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Power grid and yield rules
export PRE_PDN_TCL = $(FLOW_DIR)/yield_rules.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.72
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/yield_rules.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place_prepare.tcl
export SCAN_CHAINS = 8
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_L
export SCAN_BUFFER_CELL = BUFx2_ASAP7_75t_L
# Each scan_in pin drives one buffer at the pin, as on the 900 MHz grade.
export SCAN_IN_BUFFER_CELL = BUFx2_ASAP7_75t_L

# Spare cells
# Each cluster serves one 20-gate change near it. The 6 by 5 grid of release 1.1 keeps a cluster within its
# reach of every row, where a 5 by 4 grid left cells in the slot block 65.7 um from the nearest cluster
# (runs/compact-01). They are placed after global placement and timing repair, so that no optimization sees
# them before they are kept.
export SPARE_CLUSTER = INVx2 4 BUFx2 2 NAND2x1 3 NOR2x1 3 AOI21x1 2 OAI21x1 2 AO21x1 2 AOI22x1 2 AO22x1 2 \
  XOR2x1 1 XNOR2x1 1 DFFHQNx1 2
export SPARE_VT = L
export SPARE_TIE_FANOUT = 16
export SPARE_CLUSTER_ROWS = 4
export SPARE_COLUMNS = 6
export SPARE_ROWS = 5
export SPARE_SEARCH = 40
export SPARE_CLEARANCE = 2
export SPARE_PIN_CLEARANCE = 4
# The three clusters nearest the register block hold twice the NAND2, NOR2, OAI21 and exclusive OR gates and
# the flip-flops of the others, the kinds that revision 3 used up next to the block on release 1.2's layout
# (doc/plan.rst, Compact outline).
export SPARE_NEAR_BLOCK = u_csr
export SPARE_NEAR_CLUSTERS = 3
export SPARE_NEAR_EXTRA = NAND2x1 3 NOR2x1 3 OAI21x1 2 XOR2x1 1 XNOR2x1 1 DFFHQNx1 2

# Clock tree
# Clock buffers are LVT. Nets above the leaf buffers route on M6 and M7 only.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree_prepare.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L $(CTS_TOOL_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree_finish.tcl
export TIMING_SDC_FILE = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 10
# Hold is repaired on estimates at a 10 ps margin, which covers the estimates' error at most endpoints of
# every class (runs/hold-02), and once more on the extracted routed layout by the hold ECO.
export HOLD_SLACK_MARGIN = 10
export ECO_HOLD_MARGIN = 8
# Input ports that miss hold get delay cells once, on the port net, ahead of their fanout.
export PORT_HOLD_CELL = HB2xp67_ASAP7_75t_R
export PORT_HOLD_TARGET = 15
export PORT_SETUP_FLOOR = 200
export SKIP_REPORT_METRICS = 1

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_prepare.tcl

# Finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_prepare.tcl
