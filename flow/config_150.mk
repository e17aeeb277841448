# The 150 MHz grade keeps the settings of the 125 MHz part but where set here. Each setup
# margin covers the worst slack drop from its stage to sign-off measured on the grade's
# first routed layouts (Benitoite-EDT plan, section 150 MHz grade).

# synthesis
SYNTH_SDC = constraints/flow_150.sdc
SETUP_MARGIN_SYNTHESIS = 3.7

# placement
# Leads of the macro clocks over their capture registers, modelled as clock latency on
# the macro clock pins until the tree is built.
SRAM_LEAD_CELL_STORE = 0.8
SRAM_LEAD_QUEUE = 1.05
SETUP_MARGIN_PLACE = 0.9

# clock tree
# The first layout's tree clocks every macro this far ahead of its capture registers,
# between the planned leads of the cell store and the queue.
SRAM_CLOCK_LEAD = 0.95
SRAM_CLOCK_LEAD_TOLERANCE = 0.15
SETUP_MARGIN_CTS = 0.8

# global route
SETUP_MARGIN_GLOBAL_ROUTE = 0.15
