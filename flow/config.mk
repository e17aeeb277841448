# synthesis
SYNTH_SDC = constraints/func.sdc

# floorplan
# The die is frozen at the RTL freeze. The utilization and aspect are the targets that
# the floorplan check holds it to.
DIE_WIDTH = 4886.24
DIE_HEIGHT = 1222.04
CORE_UTILIZATION = 60
ASPECT_RATIO = 4
CORE_MARGIN = 10
MAX_DIE_AREA = 7000000
MACRO_HALO = 30
MACRO_GAP_MIN = 10
PIN_WINDOW = 150
PIN_LAYER_HORIZONTAL = Metal3
PIN_LAYER_VERTICAL = Metal2
# The pins are frozen with the outline: every layout of either part takes them from this
# plan, written by flow/scripts/pin_plan.py. Left empty, the pin placer places them.
PIN_PLAN = flow/pin_plan.tcl

# power grid
# The block's share of the 3% static drop, the rest being the SoC grid's.
IR_SHARE_PCT = 0.5
RAIL_WIDTH = 0.44
TM1_WIDTH = 2.2
TM1_PITCH = 75.6
TM1_OFFSET = 13.6
TM2_WIDTH = 2.2
TM2_PITCH = 75.6
TM2_OFFSET = 13.6
M5_WIDTH = 3.0
M5_PITCH = 25.0
M5_OFFSET = 5.0

# placement
# The channel between the macro rows is about half filled by cells, so a target density of
# 0.5 spreads the lanes and crossbar over all of it instead of packing the center. The
# reserves keep Metal1 for cell pins and part of Metal2 and Metal3 for pin access and vias.
# Metal5 carries no straps over the channel and keeps a small reserve only.
PLACE_DENSITY = 0.5
PLACE_SEED = 1
LAYER_ADJUSTMENTS = Metal1 0.9 Metal2 0.5 Metal3 0.3 Metal4 0.15 Metal5 0.1

# scan
SCAN_CHAINS = 8
SCAN_NOT_LAST = *first_stage*

# spare cells
# One group of this mix, tie cells aside, sits in every cell of a lattice over the
# channel, and one more on each inner lattice corner that falls in the box holding the
# middle 80% of a region's cells. A corner in two boxes goes to the region named first.
SPARE_MIX = sg13g2_inv_2 2 sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_a21o_2 1 sg13g2_mux2_2 1 sg13g2_buf_4 1 sg13g2_sdfrbpq_1 2
SPARE_PITCH = 240
SPARE_REGIONS = registers u_regs.* crossbar u_bank_xbar.* lanes gen_lane*
SPARE_REGION_QUANTILE = 0.1

# repair
SLEW_MARGIN = 20
CAP_MARGIN = 20
# Each setup margin covers the worst slack drop measured from its stage to sign-off on the
# 200 worst endpoints (Benitoite-EDT plan, section Stage setup margins). The synthesis
# margin judges a netlist timed without wires and is no repair target.
SETUP_MARGIN_SYNTHESIS = 5.0
SETUP_MARGIN_PLACE = 1.45
SETUP_MARGIN_CTS = 1.2
SETUP_MARGIN_GLOBAL_ROUTE = 0.6

# clock tree
# The trunk from the south pin crosses up to 2.5 mm, and buffers every 500 um keep it
# at 7 to 13 levels, where 160 um gave up to 28 levels and 3.5 ns of insertion.
CTS_CLUSTER_SIZE = 8
CTS_CLUSTER_DIAMETER = 60
CTS_BUF_DISTANCE = 500
# Half the 0.25 ns register skew budget, so that a port group also stays within its own.
CTS_MAX_SKEW = 0.12
# Each SRAM is clocked this far ahead of its capture registers, and every capture register
# within the tolerance of it. The hold margin covers the SRAM inputs, whose hold time at
# the slow corner is about 1 ns.
SRAM_CLOCK_LEAD = 0.45
SRAM_CLOCK_LEAD_TOLERANCE = 0.15
HOLD_MARGIN = 0.1

# routing
ANTENNA_MARGIN = 20
RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# post-route clock stage
# The guard narrows each clock budget of the plan for the stage, to cover the step
# from the flow's extraction and libraries to sign-off's. Registers may move only to
# a leaf whose sinks lie around a point within the radius.
ECO_ROUNDS = 3
ECO_CLOCK_GUARD = 0.02
ECO_LEAF_RADIUS = 100
# A new SRAM clock feed may move the other loads of the tree net that it taps by this
# much at most.
ECO_TAP_SHIFT = 0.01
# A group with more registers than this outside its window is left to the clock tree.
ECO_MOVE_LIMIT = 64
# A net further from an SRAM than the reach feeds it only through ECO_SRAM_LONG_BUFFER.
# A change to an SRAM clock must improve its predicted leads by ECO_PREDICTION, the
# error seen between predicted and routed leads.
ECO_SRAM_REACH = 600
ECO_SRAM_LONG_BUFFER = sg13g2_buf_8
ECO_PREDICTION = 0.02
ECO_HOLD_MARGIN = 0.05

# stream out
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# metal-only change
# The patch of a later revision is mapped onto these spare cells, on the lower layers
# only, and no other net's wires move. A spare whose pins lie under other wires costs as
# much as this much more distance (um), and a round whose route leaves faults is run
# again, avoiding the cells beside them.
METAL_FIX_SPARE_LOGIC = sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21o_2 sg13g2_mux2_2 sg13g2_buf_4
METAL_FIX_SPARE_FLOP = sg13g2_sdfrbpq_1
METAL_FIX_BOTTOM_LAYER = Metal1
METAL_FIX_TOP_LAYER = Metal3
# routing and cut layers that the change may alter, up to the top layer above
METAL_FIX_CHANGEABLE_LAYERS = Metal1 Via1 Metal2 Via2 Metal3
METAL_FIX_MAX_FANOUT = 8
METAL_FIX_CROSSED_PENALTY = 100
METAL_FIX_ROUTE_ITERATIONS = 10
METAL_FIX_ROUNDS = 12
