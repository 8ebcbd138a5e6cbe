create_clock -name clk -period 400 [get_ports clk]
set_load 4 [all_outputs]

set_input_delay -max 300 -clock clk [get_ports {cfg_req_i[*] rst_ni}]
set_input_delay -min 10 -clock clk [get_ports {cfg_req_i[*] rst_ni}]
set_output_delay -max 300 -clock clk [get_ports {cfg_rsp_o[*]}]
