create_clock -name clk -period 400 [get_ports clk]

set_input_delay -max 300 -clock clk [get_ports {cfg_rsp_i[*] rst_ni}]
set_output_delay -max 300 -clock clk [get_ports {cfg_req_o[*] rst_core_no}]
set_output_delay -min -80 -clock clk [get_ports {cfg_req_o[*]}]
