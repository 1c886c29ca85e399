create_clock -name uncore_clk -period 800 [get_ports uncore_clk]
set_output_delay -max 100 -clock uncore_clk [get_ports {home_resp*}]
set_output_delay -min 0 -clock uncore_clk [get_ports {home_resp*}]
