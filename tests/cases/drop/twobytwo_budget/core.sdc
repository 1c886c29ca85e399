create_clock -name core_clk -period 400 [get_ports core_clk]
create_clock -name uncore_clk -period 800 [get_ports uncore_clk]
set_input_delay -max 100 -clock uncore_clk [get_ports {home_resp*}]
set_input_delay -min 0 -clock uncore_clk [get_ports {home_resp*}]
