# The 150 MHz grade keeps the settings of the 125 MHz part but where set here. Each setup
# margin covers the worst slack drop from its stage to sign-off measured on the grade's
# routed layouts (Benitoite-EDT plan, section Grade stage margins).

# synthesis
SYNTH_SDC = constraints/flow_150.sdc
SETUP_MARGIN_SYNTHESIS = 3.7

# placement
# Leads of the macro clocks over their capture registers, modelled as clock latency on
# the macro clock pins until the tree is built: the low end of each lead window and the
# margin that the tree keeps inside it.
SRAM_LEAD_CELL_STORE = 1.15
SRAM_LEAD_QUEUE = 1.30
# Lead of the clock gates' clock pins over the registers, modelled the same way: the
# control gate's on the fifth grade layout, the least of the three gates.
CLOCK_GATE_LEAD = 1.0
SETUP_MARGIN_PLACE = 1.2

# clock tree
# A binary trunk along the channel feeds this many columns, each with a tree of its own.
CTS_TRUNK_COLUMNS = 8
CTS_PORT_BUFFER = sg13g2_buf_8
# Every column is trimmed up to this mean register arrival (ns), and the columns that
# hold queue capture registers further as their macros' leads need.
CTS_REGISTER_MEAN = 2.55
# The registers behind a clock gate are aimed this far (ns) ahead of the others, since
# the wide trees behind the lane gates came out about that much slower at global route.
CTS_GATE_LEAD = 0.06
# Branches to macros and clock gates take buffers about this far (um) apart, and the
# last one of a macro branch stands this far (um) from its clock pins, into the channel.
CTS_BRANCH_BUFFER = sg13g2_buf_16
CTS_BRANCH_DISTANCE = 800
CTS_SRAM_DRIVER_OFFSET = 10
# A macro branch is moved while its leads keep less than this margin (ns) inside the
# window, in up to CTS_ROUNDS rounds of measurement.
CTS_SRAM_MARGIN = 0.08
CTS_ROUNDS = 6
SETUP_MARGIN_CTS = 0.8

# global route
SETUP_MARGIN_GLOBAL_ROUTE = 0.15

# post-route clock stage
# The tree builds every macro clock, so the stage trims leads at the capture registers
# and adds no SRAM clock feed.
ECO_SRAM_FEEDS = 0
