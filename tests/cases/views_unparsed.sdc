# ----------------------------------------------------------------------------
# views_unparsed.sdc   Shift constraints with a variable, from view_cases.py
# ----------------------------------------------------------------------------

current_design views_case

# Clocks
create_clock -name clk -period 10000.0000 [get_ports {clk}]
create_clock -name ctrl_clk -period 10000.0000 [get_ports {ctrl_clk}]
set_propagated_clock [get_clocks {clk}]
set_clock_uncertainty -setup 30.0000 [get_clocks {clk}]
set_clock_uncertainty -hold 8.0000 [get_clocks {clk}]
set_propagated_clock [get_clocks {ctrl_clk}]
set_clock_uncertainty -setup 30.0000 [get_clocks {ctrl_clk}]
set_clock_uncertainty -hold 8.0000 [get_clocks {ctrl_clk}]

# Port delays
set_input_delay 0.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {rst_n}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {rst_n}]
set_input_delay 0.0000 -clock [get_clocks {ctrl_clk}] -max -add_delay [get_ports {ctrl_rst_n}]
set_input_delay 0.0000 -clock [get_clocks {ctrl_clk}] -min -add_delay [get_ports {ctrl_rst_n}]
set_input_delay 4950.0000 -clock [get_clocks {ctrl_clk}] -reference_pin [get_pins {u_port_ctrl/sample_reg/CLK}] -max -add_delay [get_ports {axi_awvalid}]
set_input_delay 0.0000 -clock [get_clocks {ctrl_clk}] -reference_pin [get_pins {u_port_ctrl/sample_reg/CLK}] -min -add_delay [get_ports {axi_awvalid}]
set_output_delay 4950.0000 -clock [get_clocks {ctrl_clk}] -reference_pin [get_pins {u_port_ctrl/sample_reg/CLK}] -max -add_delay [get_ports {axi_awready}]
set_output_delay 0.0000 -clock [get_clocks {ctrl_clk}] -reference_pin [get_pins {u_port_ctrl/sample_reg/CLK}] -min -add_delay [get_ports {axi_awready}]
set_input_delay 4950.0000 -clock [get_clocks {ctrl_clk}] -reference_pin [get_pins {u_port_ctrl/sample_reg/CLK}] -max -add_delay [get_ports {axi_wdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {ctrl_clk}] -reference_pin [get_pins {u_port_ctrl/sample_reg/CLK}] -min -add_delay [get_ports {axi_wdata[1]}]
set_input_delay 4950.0000 -clock [get_clocks {ctrl_clk}] -reference_pin [get_pins {u_port_ctrl/sample_reg/CLK}] -max -add_delay [get_ports {axi_wdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {ctrl_clk}] -reference_pin [get_pins {u_port_ctrl/sample_reg/CLK}] -min -add_delay [get_ports {axi_wdata[0]}]
set_output_delay 4950.0000 -clock [get_clocks {ctrl_clk}] -reference_pin [get_pins {u_port_ctrl/sample_reg/CLK}] -max -add_delay [get_ports {irq}]
set_output_delay 0.0000 -clock [get_clocks {ctrl_clk}] -reference_pin [get_pins {u_port_ctrl/sample_reg/CLK}] -min -add_delay [get_ports {irq}]
set_input_delay 4950.0000 -clock [get_clocks {ctrl_clk}] -reference_pin [get_pins {u_port_ctrl/sample_reg/CLK}] -max -add_delay [get_ports {scan_en}]
set_input_delay 0.0000 -clock [get_clocks {ctrl_clk}] -reference_pin [get_pins {u_port_ctrl/sample_reg/CLK}] -min -add_delay [get_ports {scan_en}]
set_input_delay 4950.0000 -clock [get_clocks {ctrl_clk}] -reference_pin [get_pins {u_port_ctrl/sample_reg/CLK}] -max -add_delay [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {ctrl_clk}] -reference_pin [get_pins {u_port_ctrl/sample_reg/CLK}] -min -add_delay [get_ports {scan_in[1]}]
set_input_delay 4950.0000 -clock [get_clocks {ctrl_clk}] -reference_pin [get_pins {u_port_ctrl/sample_reg/CLK}] -max -add_delay [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {ctrl_clk}] -reference_pin [get_pins {u_port_ctrl/sample_reg/CLK}] -min -add_delay [get_ports {scan_in[0]}]
set_output_delay 4950.0000 -clock [get_clocks {ctrl_clk}] -reference_pin [get_pins {u_port_ctrl/sample_reg/CLK}] -max -add_delay [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {ctrl_clk}] -reference_pin [get_pins {u_port_ctrl/sample_reg/CLK}] -min -add_delay [get_ports {scan_out[1]}]
set_output_delay 4950.0000 -clock [get_clocks {ctrl_clk}] -reference_pin [get_pins {u_port_ctrl/sample_reg/CLK}] -max -add_delay [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {ctrl_clk}] -reference_pin [get_pins {u_port_ctrl/sample_reg/CLK}] -min -add_delay [get_ports {scan_out[0]}]
set_input_delay 4950.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {u_port_core/sample_reg/CLK}] -max -add_delay [get_ports {mf_db_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {u_port_core/sample_reg/CLK}] -min -add_delay [get_ports {mf_db_valid}]
set_output_delay 4950.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {u_port_core/sample_reg/CLK}] -max -add_delay [get_ports {mf_db_ready}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {u_port_core/sample_reg/CLK}] -min -add_delay [get_ports {mf_db_ready}]
set_input_delay 4950.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {u_port_core/sample_reg/CLK}] -max -add_delay [get_ports {mf_db_queue[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {u_port_core/sample_reg/CLK}] -min -add_delay [get_ports {mf_db_queue[1]}]
set_input_delay 4950.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {u_port_core/sample_reg/CLK}] -max -add_delay [get_ports {mf_db_queue[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {u_port_core/sample_reg/CLK}] -min -add_delay [get_ports {mf_db_queue[0]}]
set_input_delay 4950.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {u_port_core/sample_reg/CLK}] -max -add_delay [get_ports {l2_ack_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {u_port_core/sample_reg/CLK}] -min -add_delay [get_ports {l2_ack_valid}]
set_output_delay 4950.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {u_port_core/sample_reg/CLK}] -max -add_delay [get_ports {l2_fence_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {u_port_core/sample_reg/CLK}] -min -add_delay [get_ports {l2_fence_valid}]
set_output_delay 4950.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {u_port_core/sample_reg/CLK}] -max -add_delay [get_ports {sig_req_addr[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {u_port_core/sample_reg/CLK}] -min -add_delay [get_ports {sig_req_addr[4]}]
set_output_delay 4950.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {u_port_core/sample_reg/CLK}] -max -add_delay [get_ports {sig_req_addr[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {u_port_core/sample_reg/CLK}] -min -add_delay [get_ports {sig_req_addr[3]}]
set_output_delay 4950.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {u_port_core/sample_reg/CLK}] -max -add_delay [get_ports {wgd_disp_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {u_port_core/sample_reg/CLK}] -min -add_delay [get_ports {wgd_disp_valid}]
set_output_delay 4950.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {u_port_core/sample_reg/CLK}] -max -add_delay [get_ports {wgd_disp_desc[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {u_port_core/sample_reg/CLK}] -min -add_delay [get_ports {wgd_disp_desc[2]}]
set_output_delay 4950.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {u_port_core/sample_reg/CLK}] -max -add_delay [get_ports {wgd_disp_desc[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {u_port_core/sample_reg/CLK}] -min -add_delay [get_ports {wgd_disp_desc[1]}]
set_output_delay 4950.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {u_port_core/sample_reg/CLK}] -max -add_delay [get_ports {wgd_disp_desc[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {u_port_core/sample_reg/CLK}] -min -add_delay [get_ports {wgd_disp_desc[0]}]
set_input_delay 4950.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {u_port_core/sample_reg/CLK}] -max -add_delay [get_ports {wgd_credit_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {u_port_core/sample_reg/CLK}] -min -add_delay [get_ports {wgd_credit_valid}]
set_input_delay 4950.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {u_port_core/sample_reg/CLK}] -max -add_delay [get_ports {wgd_cpl_id[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {u_port_core/sample_reg/CLK}] -min -add_delay [get_ports {wgd_cpl_id[1]}]
set_input_delay 4950.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {u_port_core/sample_reg/CLK}] -max -add_delay [get_ports {wgd_cpl_id[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {u_port_core/sample_reg/CLK}] -min -add_delay [get_ports {wgd_cpl_id[0]}]

# Loads
set_load -pin_load 5.0000 [get_ports {clk}]
set_load -pin_load 5.0000 [get_ports {rst_n}]
set_load -pin_load 5.0000 [get_ports {ctrl_clk}]
set_load -pin_load 5.0000 [get_ports {ctrl_rst_n}]
set_load -pin_load 5.0000 [get_ports {axi_awvalid}]
set_load -pin_load 5.0000 [get_ports {axi_awready}]
set_load -pin_load 5.0000 [get_ports {axi_wdata[1]}]
set_load -pin_load 5.0000 [get_ports {axi_wdata[0]}]
set_load -pin_load 5.0000 [get_ports {irq}]
set_load -pin_load 5.0000 [get_ports {scan_en}]
set_load -pin_load 5.0000 [get_ports {scan_in[1]}]
set_load -pin_load 5.0000 [get_ports {scan_in[0]}]
set_load -pin_load 5.0000 [get_ports {scan_out[1]}]
set_load -pin_load 5.0000 [get_ports {scan_out[0]}]
set_load -pin_load 5.0000 [get_ports {mf_db_valid}]
set_load -pin_load 5.0000 [get_ports {mf_db_ready}]
set_load -pin_load 5.0000 [get_ports {mf_db_queue[1]}]
set_load -pin_load 5.0000 [get_ports {mf_db_queue[0]}]
set_load -pin_load 5.0000 [get_ports {l2_ack_valid}]
set_load -pin_load 5.0000 [get_ports {l2_fence_valid}]
set_load -pin_load 5.0000 [get_ports {sig_req_addr[4]}]
set_load -pin_load 5.0000 [get_ports {sig_req_addr[3]}]
set_load -pin_load 5.0000 [get_ports {wgd_disp_valid}]
set_load -pin_load 5.0000 [get_ports {wgd_disp_desc[2]}]
set_load -pin_load 5.0000 [get_ports {wgd_disp_desc[1]}]
set_load -pin_load 5.0000 [get_ports {wgd_disp_desc[0]}]
set_load -pin_load 5.0000 [get_ports {wgd_credit_valid}]
set_load -pin_load 5.0000 [get_ports {wgd_cpl_id[1]}]
set_load -pin_load 5.0000 [get_ports {wgd_cpl_id[0]}]

# Derates
set_timing_derate -early -cell_delay 0.9500
set_timing_derate -late -cell_delay 1.0500
set_timing_derate -early -cell_delay 0.9000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
set_timing_derate -late -cell_delay 1.1000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]

# Scan enable
set_case_analysis 1 [get_ports {scan_en}]

# East ports
set east [get_ports {wgd_*}]
set_load -pin_load 5.0000 $east

# rst_n is asserted asynchronously and sampled only by the core reset
# synchronizer, so its wire is held to one clk period and hold is not checked.
set_max_delay 1111.0000 -ignore_clock_latency -from [get_ports {rst_n}]
set_false_path -hold -from [get_ports {rst_n}]

# ctrl_rst_n is asserted asynchronously and sampled only by the control reset
# synchronizer, so its wire is held to one ctrl_clk period.
set_max_delay 2222.0000 -ignore_clock_latency -from [get_ports {ctrl_rst_n}]
set_false_path -hold -from [get_ports {ctrl_rst_n}]
