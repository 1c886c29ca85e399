create_clock -name core_clk -period 400 [get_ports core_clk]
create_clock -name uncore_clk -period 800 [get_ports uncore_clk]
