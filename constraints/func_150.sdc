set_units -time ns -capacitance pF

# core clock
create_clock -name clk -period 6.667 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# control clock
# The gate passes one clk pulse in two, so ctrl_clk is clk divided by 2 on the gate output.
# The enable comes straight from the ctrl_phase port, so the source latency can only follow
# the gate's clock arc. Naming the gate's own clock pin as source stalls the sign-off timer.
# Synthesis reads the module hierarchy, the layout tools a flat netlist.
set ctrl_gate [get_cells -quiet u_ctrl_clock_gate.u_gate]
if {[llength $ctrl_gate] == 0} {
    set ctrl_gate [get_cells u_ctrl_clock_gate/u_gate]
}
create_generated_clock -name ctrl_clk -source [get_ports clk] -master_clock clk \
    -divide_by 2 [get_pins -of_objects $ctrl_gate -filter "name == GCLK"]
set_clock_uncertainty -setup 0.5 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ctrl_clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# Functional operation holds both at 0: reset synchronizers in use, clock gates under their enables.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# environment
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set control_edge [at_mean_arrival ctrl_clk]

# update stream
set update_in [get_ports {upd_valid upd_data[*]}]
set update_out [get_ports upd_ready]
set_input_delay {*}$core_edge -max 3.6 $update_in
set_input_delay {*}$core_edge -min 0.0 $update_in
set_output_delay {*}$core_edge -max 3.6 $update_out
set_output_delay {*}$core_edge -min 0.0 $update_out

# planner port
set planner_in [get_ports {pl_req_valid pl_req_tile[*]}]
set planner_out [get_ports {pl_req_ready pl_rsp_valid pl_rsp_cost[*]}]
set_input_delay {*}$core_edge -max 3.2 $planner_in
set_input_delay {*}$core_edge -min 0.0 $planner_in
set_output_delay {*}$core_edge -max 3.2 $planner_out
set_output_delay {*}$core_edge -min 0.0 $planner_out

# control phase and core reset
# ctrl_phase comes straight from the divider register beside the block, and rst_n only
# reaches the first stage of its synchronizer. Both keep the 4.0 ns of the 125 MHz part,
# since the divider beside the block is no faster at 150 MHz.
set core_controls [get_ports {ctrl_phase rst_n}]
set_input_delay {*}$core_edge -max 4.0 $core_controls
set_input_delay {*}$core_edge -min 0.0 $core_controls

# AXI4-Lite, interrupt and control reset
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready ctrl_rst_n}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
    s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
set_input_delay {*}$control_edge -max 8.0 $axi_in
set_input_delay {*}$control_edge -min 0.0 $axi_in
set_output_delay {*}$control_edge -max 8.0 $axi_out
set_output_delay {*}$control_edge -min 0.0 $axi_out

# test ports
# Budgets of the test controller. They count only where the flow frees scan_en to time the chains.
set test_in [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core_edge -max 2.0 $test_in
set_input_delay {*}$core_edge -min 0.0 $test_in
set_output_delay {*}$core_edge -max 2.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]
