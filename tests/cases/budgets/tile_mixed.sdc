create_clock -name clk -period 400 [get_ports clk]
set_load 4 [all_outputs]

set config_inputs [get_ports {cfg_req_i[*] rst_ni}]
set_input_delay -max 300 -clock clk $config_inputs
set_input_delay -min 0 -clock clk [get_ports {cfg_req_i[1] cfg_req_i[0]}]
set_output_delay -max 300 -clock clk [get_ports {cfg_rsp_o[*]}]
set_output_delay -min 0 -clock clk [get_ports {cfg_rsp_o[*]}]

set_input_delay -max 300 -clock clk [get_ports {e_flit_i[*] w_flit_i[*]}]
set_output_delay -max 300 -clock clk [get_ports {e_flit_o[*] w_flit_o[*]}]
