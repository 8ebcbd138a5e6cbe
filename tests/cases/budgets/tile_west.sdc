create_clock -name clk -period 400 [get_ports clk]

set_input_delay -max 300 -clock clk [get_ports {w_*}]
set_input_delay -min 0 -clock clk [get_ports {w_flit_i[1*]}]

set_output_delay -max 300 -clock clk [get_ports {e_flit_o[*]}]
set_output_delay -min 0 -clock clk [get_ports {e_flit_o[*]}]
set_output_delay -max 300 -clock clk [get_ports e_credit_o]
set_output_delay -min 0 -clock clk [get_ports e_credit_o]
set_input_delay -max 300 -clock clk [get_ports e_credit_i]
set_input_delay -min 0 -clock clk [get_ports e_credit_i]
