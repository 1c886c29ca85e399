create_clock -name core_clk -period 400 [get_ports core_clk]
create_clock -name uncore_clk -period 800 [get_ports uncore_clk]
set_input_delay 100 -clock uncore_clk [get_ports {cfg_in s0_mem_resp s1_mem_resp chain_*_in*}]
set_output_delay 100 -clock uncore_clk [get_ports {cfg_out s0_mem_req s1_mem_req chain_*_out*}]
