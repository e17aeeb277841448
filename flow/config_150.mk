# The 150 MHz grade keeps the settings of the 125 MHz part but where set here.

# synthesis
SYNTH_SDC = constraints/flow_150.sdc

# clock tree
# Leads of the macro clocks over their capture registers, modelled as clock latency on
# the macro clock pins until the tree is built.
SRAM_LEAD_CELL_STORE = 0.8
SRAM_LEAD_QUEUE = 1.05
