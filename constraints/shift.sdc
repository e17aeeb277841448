set_units -time ns -capacitance pF

# shift clock
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# control clock branch
# scan_en holds the control clock gate open, so the branch carries every shift pulse.
# Synthesis reads the module hierarchy, the layout tools a flat netlist.
set ctrl_gate [get_cells -quiet u_ctrl_clock_gate.u_gate]
if {[llength $ctrl_gate] == 0} {
    set ctrl_gate [get_cells u_ctrl_clock_gate/u_gate]
}
create_generated_clock -name ctrl_clk -source [get_ports clk] -master_clock clk \
    -combinational [get_pins -of_objects $ctrl_gate -filter "name == GCLK"]
set_clock_uncertainty -setup 0.5 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ctrl_clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# Shift holds both at 1: every flop takes its scan input, every clock gate is open and the
# reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# environment
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set control_edge [at_mean_arrival ctrl_clk]

# scan chains
set_input_delay {*}$core_edge -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]

# functional ports
# The tester holds or samples them at the shift clock, with the same share of the cycle.
set core_in [get_ports {upd_valid upd_data[*] pl_req_valid pl_req_tile[*] ctrl_phase rst_n}]
set core_out [get_ports {upd_ready pl_req_ready pl_rsp_valid pl_rsp_cost[*]}]
set_input_delay {*}$core_edge -max 10.0 $core_in
set_input_delay {*}$core_edge -min 0.0 $core_in
set_output_delay {*}$core_edge -max 10.0 $core_out
set_output_delay {*}$core_edge -min 0.0 $core_out

set control_in [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready ctrl_rst_n}]
set control_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
    s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
set_input_delay {*}$control_edge -max 10.0 $control_in
set_input_delay {*}$control_edge -min 0.0 $control_in
set_output_delay {*}$control_edge -max 10.0 $control_out
set_output_delay {*}$control_edge -min 0.0 $control_out
